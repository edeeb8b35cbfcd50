.. ===========================================================================
.. r18_spares.rst : base revision rebuilt with spare cells
.. ===========================================================================

==========================================
R18 Base Revision with Spare Cells, Routed
==========================================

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

The detailed route ended with 0 violations after 44 passes and 4 h 47 min.
The ECO stage was then run three times (section 5) and had not ended when
this record was written, so the threshold swaps, GDS, views, own checks and
sign-off have not run on R18, and no sign-off figure of R18 exists yet.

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
detailed route      12        146 min, 0            287 min, 0 violations
                              violations            after 44 passes,
                                                    27.7 GB peak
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

  45832 12595 11048 1581 708 471 400 286 271 159 99 47 33 26 25 17 17 17
  12 12 12 4 4 4 4 4 4 3 3 3 3 2 2 2 2 1 1 1 1 1 1 1 1 0

The first three passes took 28, 34 and 29 minutes, and the last, which
reached 0, 29 minutes; the router's own last line reads 4 h 47 min elapsed
and 27.7 GB peak, with 0 antenna violations. R17's route, on the earlier
machine, ended with 0 violations in 146 minutes. About 1.5 hours went to
passes 12 to 44, which cleared the last 47 violations a few at a time.

5. ECO stage
============

The ECO stage's repair on R18's extraction changed 21 cells (42 nets), far
fewer than the 60,889 signal nets that its default reroute (``full``)
routes again. Three runs were made, each at 14 threads:

================== ================ ======================================
Reroute            Nets rerouted    Result
================== ================ ======================================
full               60,889 signal,   first pass 30.4 min, 46,950
                   181 clock        violations; stopped by hand after it
                                    for the trial below
kept, offset 0     1,683 signal,    passes 1 and 2: 18.6 min each, 14,546
                   181 clock        and 1,370 violations; stopped at the
                                    start of pass 3 with DRT-1231
kept, offsets 0,   3,913 signal,    passes 1 to 10: 27.5, 24.1, 9.9, 8.0,
-2 and -5          272 clock        3.8, 3.1, 3.4, 9.0, 8.8 and 6.1 min;
                                    21,559, 1,985, 1,321, 280, 131, 116,
                                    92, 47, 37 and 37 violations, the
                                    11th at 34; no DRT-1231
================== ================ ======================================

``kept`` removes the wires of the nets that the repair changed and of
every net with a pin whose metal above M1 touches a worker boundary of the
router's first three passes (``flow/worker_boundary.tcl``), and keeps every
other wire. The cause of DRT-1231 was read on R18: the pin
``g_engine[1].u_engine/out_slots[69]_reg/SI`` of an ``SDFHx1`` (M2 pin
metal from x = 196,535 to 196,664 nm) spans global-route line 345 (x =
196,650 nm). Line 345 is a worker boundary of the third pass (workers of 7
cells shifted by -5), and not of the first, so the first trial, which
looked only at the first pass's boundaries, kept that pin's net. The second
trial covers the three shifts and passed the third pass.

The first three passes cost nearly what a full route's do (61 minutes
here, against 90 in the base route and 30 for the first pass of ``full``),
so they appear to route again the kept wires inside each worker as well.
The later passes, which have far fewer violations to clear, had not ended
when this was written.

6. Stateless edit and its frozen exceptions
===========================================

The stateless edit (``eco/layout.tcl``) ran on R18's routed database
before its ECO stage, with R17's exception list: all five exceptions
matched R18's added and removed cells, since R18's placement repair gave
the removed buffer the same name as R17's (``u_ingress.place5035``). With
that name taken out of the list, the edit stopped before writing its
database::

  Error: layout.tcl, 485 eco: removed cells not in [frozen] except: u_ingress.place5035;
  exceptions that match no added or removed cell:

The list therefore stays as it was, with its reason renewed.

7. Not run
==========

The end of the ECO stage, the threshold swaps, GDS, views, own checks and
sign-off of R18, and the stateless revision's route and sign-off on R18.
