.. ===========================================================================
.. r18_spares.rst : base revision rebuilt with spare cells
.. ===========================================================================

==========================================
R18 Base Revision with Spare Cells, Signed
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
The ECO stage ran three times (section 5); the third, with the reroute that
keeps every wire off the changed nets and the router's worker boundaries
(``FLOW_ECO_ROUTE=kept``), routed clean in one start. The threshold swaps,
GDS, views, own checks and sign-off then ran in one ``make signoff`` at
commit ``738514f``, whose base steps are reported here.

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
ECO stage           14        77 min (reroute 72,   142 min (reroute
                              full), setup -9.1 ps, 136.5, kept), setup
                              hold +7.1 ps, 23      -23.3 ps, hold +8.1
                              cells changed         ps, 21 cells changed,
                                                    30.7 GB peak
threshold swaps     8         4 min, 22 cells,      8 min, 35 cells,
                              setup +11.1 ps        setup +9.5 ps
final stage, GDS    8         0.5 min               1.5 min
views, own checks   2         16 min                views 12.8 min, own
                                                    checks 12.6 min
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

The router's marker reports after passes 10, 20, 30 and 40 were read
afterwards. From the tenth pass on, 97 of 99 markers lie in one spot, x = 80
to 100 um and y = 10 to 30 um, and 135 of the 151 nets that they name belong
to engine 2's bit parser. The rest are spacings to the ``VSS`` and ``VDD``
via stacks of the M5 straps on M3 and M4. Cells fill 49% to 63% of each
5 um bin there, against 80% to 92% in the densest bins elsewhere, so the
crowding is in the parser's wiring, not its cell area. R17s's two stubborn
markers (``runs/r17s_stateless_eco.rst``) were in the same parser.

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
kept, offsets 0,   3,913 signal,    0 violations after 15 passes in one
-2 and -5          272 clock        start, 136.5 min; no DRT-1231
================== ================ ======================================

The third run's passes took 27.5, 24.1, 9.9, 8.0, 3.8, 3.1, 3.4, 9.0, 8.8
and 6.1 minutes up to the tenth, and its violation counts read::

  21559 1985 1321 280 131 116 92 47 37 37 34 34 1 1 0

The stage's own figures on its extraction, before and after the repair and
reroute, and after the threshold swaps (35 cells to SLVT), read (ps):

=================== ========== ========== ========== ==========
Point               Setup SS   Hold SS    Setup FF   Hold FF
=================== ========== ========== ========== ==========
routed, before ECO  -38.7      +25.8      +247.5     +3.6
after ECO           -23.3      +26.1      +246.9     +8.1
after swaps         +9.5       +26.1      +246.9     +8.1
=================== ========== ========== ========== ==========

Setup lost 50 ps from global route (+11.8 ps) to the routed extraction,
against 22 ps in R17 (+17.4 to -4.5 ps). The swaps recovered it with 35
cells, against R17's 22. The paths were read afterwards on ``grt.odb``
(global-route estimate) and ``route.odb`` with its SPEF, at SS. The eight
routed endpoints below 0 are all in engine 2's bit parser, and all eight
paths start at its ``head_reg``, whose fan-out tree crosses the spot where
the detailed route's last markers stood. The worst, ``head_reg`` to
``token_error_reg``, went from +33.3 to -38.7 ps:

=================================== =========== =========== ===========
Part of the path                    Global      Routed      Slack lost
                                    route (ps)  (ps)        (ps)
=================================== =========== =========== ===========
``head_reg`` and ``place7167``      134.9       136.1       1.2
wire ``place7167/Y`` to
``place7166/A`` (66 loads)          57.5        95.6        38.1
``place7166`` (input slew 190 and
297 ps)                             94.5        106.5       12.0
twelve later stages                 688.7       709.4       20.7
clock arrivals, launch and capture  \-          \-          -2.1
setup time                          30.7        32.8        2.1
total                               \-          \-          72.0
=================================== =========== =========== ===========

The two buffers of ``head_reg``'s fan-out tree stand 21.6 um apart, at x =
100.0 and 78.4 um, y = 21 um, across the crowded spot, and the routed wire
between them is slower by two thirds. The loss is in the wiring of that
spot, not in the clock.

``kept`` removes the wires of the nets that the repair changed and of
every net with a pin whose metal above M1 touches a worker boundary of the
router's first three passes (``flow/worker_boundary.tcl``), and keeps every
other wire. The cause of DRT-1231 was read on R18: the pin
``g_engine[1].u_engine/out_slots[69]_reg/SI`` of an ``SDFHx1`` (M2 pin
metal from x = 196,535 to 196,664 nm) spans global-route line 345 (x =
196,650 nm). Line 345 is a worker boundary of the third pass (workers of 7
cells shifted by -5), and not of the first, so the first trial, which
looked only at the first pass's boundaries, kept that pin's net. The second
trial covers the three shifts and met no DRT-1231 in any pass.

The first three passes cost nearly what a full route's do (61 minutes
here, against 90 in the base route and 30 for the first pass of ``full``),
so they appear to route again the kept wires inside each worker as well.
The whole route took 136.5 minutes, against R17's 72 for ``full`` on the
earlier machine, so keeping wires gave one start but no time on this
block.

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

7. Sign-off
===========

``make signoff`` at commit ``738514f`` found every stage up to the GDS built,
wrote the views (12.8 minutes) and ran the own checks, each passing: scan
shift through every chain, reset simulation (on the RTL), metrics and regions.
Its base step ran ``signoff run signoff/lzs_decomp.toml``, which ended SIGNOFF
PASS in 20.5 minutes at 14.3 GB peak, the lock and record checks among its 29:

::

  PASS  drc          3 of 3 items passed, 1046 s
  PASS  ir           2 of 2 items passed, 1087 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS lzs_decomp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The routed block is shown below.

.. image:: r18_routed.png

The worst slack by mode and corner is given in the following
table (ps), from the command's timing reports.

====== ======== ======== ======== ======== ======== ========
Mode   Setup SS Hold SS  Setup TT Hold TT  Setup FF Hold FF
====== ======== ======== ======== ======== ======== ========
func   +9.5     +26.1    +172.8   +15.5    +247.9   +8.1
shift  +109.4   +26.1    +205.8   +15.5    +252.4   +8.1
====== ======== ======== ======== ======== ======== ========

``make metrics`` reads these register latencies of ``clk`` (ps) in
``func``, within both limits at every corner:

::

  corner    mean      min      max     skew
  SS       273.8    252.7    289.6     36.9
  TT       214.5    202.2    225.7     23.6
  FF       183.0    171.7    193.8     22.1

The worst clock slew is 83.1 ps at TT, at the clock pin of context bank
S1 (``g_store[1].u_store/u_ram``), within the 100 ps bar that specification
section 11 sets for SRAM clock pins (R17: 80.5 ps). ``make regions`` reads
67.1% in the north-west gap, the worst region, with its 36.1 um2 of spares
counted, and every region within 70%. Utilization is 58.30% routed with
spares counted, and the SLVT share 5.83% (5.89% without spares).

8. Release runs
===============

``make signoff SIGNOFF_ARGS=--record`` at commit ``4c73f32`` found every
stage up to date by content and passed all thirteen steps. The base's run
ended SIGNOFF PASS with 28 checks (22.4 minutes, 15.0 GB peak) and wrote its
rows of ``runs/signoff.csv``, whose figures moved from R17's as follows:
cell area 9,706.91 to 9,874.32 um2, setup 11.07 to 9.51 ps, hold 7.09 to 8.10
ps, power 64.35 to 64.38 mW, wire length 734,380 to 740,525 um. The stateless
revision's run is in ``runs/r18s_stateless_eco.rst``. ``make signoff
SIGNOFF_ARGS=--release`` at commit ``3e95b3f`` passed all thirteen steps,
and the base's run ended SIGNOFF PASS with 29 checks, lock and record
compared (21.5 minutes, 15.1 GB), at the figures above.

9. Not checked
==============

The DRC deck ran on 66 of the die's 330 windows, as the command draws them.
The detailed route's cost was not tried with the parsers given more room.
