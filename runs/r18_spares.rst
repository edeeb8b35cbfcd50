.. ===========================================================================
.. r18_spares.rst : base revision rebuilt with spare cells
.. ===========================================================================

=========================================
R18 Base Revision with Spare Cells, Begun
=========================================

1. Run
======

R18 is the frozen RTL with the decode counter fix (R17's) rebuilt from an
empty build folder with the spare stage of specification section 11 between
legal placement and the clock tree. Synthesis, floorplan, scan, power grid
and placement ran at the flow of commit ``370a61b`` (their inputs are
unchanged since), the spare stage and the tree stage at commit ``2f0d93b``
(``make route FLOW_THREADS=8``; the route at its fixed 12 threads). The
margins of R17's flow stand: setup margin 25 ps and hold margin 8 ps at
global route, 5 ps and 8 ps in the ECO stage.

The detailed route had not ended when this record was written (3 h 39 min
after its start, 22 passes). The ECO stage, threshold swaps, GDS, views, own checks and sign-off
have not run on R18, so no sign-off figure of R18 exists yet.

2. Spare cells
==============

The spare stage (``make spares``, 1.9 minutes) found 84 points of its
14 x 10 grid over rows of logic and placed one group at each, every cell
within 6 um of its point:

::

  spare groups 84, spare cells 1386 (164.7 um2)
  core cells with spares 58093, without 56707
  spare share of core cell area 1.85%

Every unit where a fix is expected has all its cells within 15 um of a
group (the farthest 10.8 um, in the swap sequencer); the table is in
specification section 11.3. The groups are marked on the placement below.

.. image:: r18_spares.png

The first run of the stage gave each combinational spare ``dont_touch``
before ``global_connect``, which then skipped those cells (ODB-0383), so
their supply pins had no net. The supplies are now connected first.

3. Stages
=========

The stages are compared with R17 in the following table. R17's minutes were
measured on an earlier machine.

=================== ========= ===================== =====================
Stage               Threads   R17                   R18
=================== ========= ===================== =====================
synthesis, floorplan 8        23 min                20 min
through placement
placement slack     8         \-                    -2.1 ps
spare stage         8         \-                    1.9 min, 1,386 cells
tree and repair     8         setup +14.8 ps, hold  setup +13.2 ps, hold
                              +6.2 ps               +6.6 ps; 2,057 gate
                                                    copies as in R17
global route        8         0 overflow, setup     0 overflow, setup
                              +17.4 ps, hold        +11.8 ps, hold
                              -19.2 ps (2 SRAM      -23.3 ps (3 context
                              inputs)               bank inputs)
worst region        \-        66.0% routed          67.0% at global route
                                                    (north-west gap,
                                                    spares 36.1 um2)
detailed route      12        146 min, 0            see section 4
                              violations
=================== ========= ===================== =====================

The tree stage ran with the 1,386 spares in place, without ODB-0370, and
added the same 2,057 gate copies as R17; the scan reorder counted the chains'
flops with the 84 spare flops left out. Setup at global route is 5.6 ps
below R17's and stays above zero at the 25 ps repair margin's end (+8.8 ps
after repair, +11.8 ps once hold repair and legalization had run). The three
hold misses at FF are context bank 3 and 0 inputs from the swap sequencer's
store words, which the ECO stage repairs, as it did R17's two.

4. Detailed route
=================

Its violation counts after each pass, at 12 threads with the rest of the
machine partly busy (CI twice, test routes of up to 10 GB), read::

  45832 12595 11048 1581 708 471 400 286 271 159 99 47 33 26 25 17 17 17 12 12 12 4

The first three passes took 28, 33 and 22 minutes and the later ones 5 to
10 each. Its resident memory peaked at about 27 GB. R17's route, on the
earlier machine, ended with 0 violations in 146 minutes.

5. Not run
==========

The ECO stage, threshold swaps, GDS, views, own checks and sign-off of R18,
and the stateless revision on R18.
