.. ===========================================================================
.. r14_full_flow.rst : committed flow from global placement to sign-off
.. ===========================================================================

=====================================================
R14 Committed Flow from Global Placement to Sign-off
=====================================================

1. Run
======

R14 runs the flow of commit ``69a41b2`` from global placement on R11's
synthesized netlist, floorplan, scan and power grid (``make FLOW_BUILD=
build/flow_r14``, with ``-o`` on the four copied files). Global placement
reserves rows of the north-west and north middle gaps, the clock tree is the
sector tree of R12 with the balance on global routes of R13, and the ECO
stage repairs on extracted parasitics. The stages ran at 8 threads up to
global route, 12 for detailed route and 14 for the ECO stage. The
threshold-swap stage of commit ``af03247`` then ran on the ECO database, and
the final stage and the stream followed. Detailed
route shared the machine with a CI run and two 4-thread jobs, so its time
is not comparable with R11's.

=================== ========= ========= ===============================
Stage               Threads   Minutes   Result
=================== ========= ========= ===============================
global placement    8         13        \-
tree and repair     8         9         setup +18.6 ps, hold +9.1 ps
global route        8         43        0 overflow, setup -40.4 ps
                                        (12 endpoints), hold -16.2 ps
detailed route      12        125       0 violations, 27.4 GB peak
ECO stage           14        88        setup -4.1 ps (1 endpoint), hold
                                        +7.4 ps, 0 route violations
threshold swaps     8         4         18 cells to SLVT, setup +9.1 ps
=================== ========= ========= ===============================

2. Region density
=================

The rows reserved in the north middle gap during global placement brought
that gap from 70.9% (R11, routed) to 62.8%. Every region is within 70% after
routing, the worst being the north-west gap at 66.2%.

::

  region                   rows um2  cells um2  density
  north west gap             3536.4     2342.0    66.2%
  north middle gap           1754.6     1102.4    62.8%
  north east gap              680.4      428.1    62.9%
  south column 1             2371.8     1523.3    64.2%
  worst                                           66.2% (north west gap)

3. Clock
========

The sector tree met the insertion limit after routing (318.4 ps at SS, on
the extraction of the routed database before the ECO stage), but register
skew was 100.7 / 88.4 / 82.5 ps at SS / TT / FF against 80 ps. At global
route it read 342.4 ps and 103.7 ps. The level report of the global-route
database put the cause in the trunk and in the balance: hub 0 fed four
quadrants with 143.6 um of route (89.6 ps) while hub 1 fed two (58.2 ps),
and the balance evened out cluster means, which left the gate copies of one
to twelve registers 15 to 34 ps apart inside a cluster. The tree of R15
answers both (``r15_clock_tree``).

::

  level              stages     latest   stages   earliest difference
  hub                     1       89.6        1       58.2     31.3
  quadrant                1       54.1        1       30.5     23.6
  balancing delay         1       26.3        0        0.0     26.3
  gate                    1       30.7        1       15.7     14.9
  total                          342.4               238.7    103.7

4. Sign-off
===========

The whole ``signoff run --record`` on R14's final database, from a checkout
at commit ``956243d``, ends SIGNOFF FAIL on one check, slack, in the shift
mode. Every other check passes in both modes: setup +9.1 ps at SS in
``func``, hold +7.4 ps at FF in ``func``, no slew miss, no route violation,
DRC, LVS, IR drop (1.36%), power (64.4 mW), gate-level simulation,
equivalence and mutants.

::

  FAIL  slack        40 of 42 items passed, 309 s
        fail hold/shift/TT: -0.004526 ns (at least 0), scan_en to u_swap/bank_data[100]_reg/SE; 16 of 41611 endpoints miss
        fail hold/shift/FF: -0.03497 ns (at least 0), scan_en to g_engine[2].u_engine/in_slots[259]_reg/SE; 485 of 41611 endpoints miss, by 5.646 ns in all

The misses are scan-enable paths into the registers that the tree clocks
latest (engine 2's input slots, at the top of the 101 ps skew). The ECO
stage repairs hold in ``func`` only, where ``scan_en`` is held at 0, so these
paths were last repaired at the tree stage, before the global-route balance
added its delay buffers. The stage's own slack agreed with the sign-off's to
0.0 ps for setup and hold in ``func``.

5. Results
==========

The following table compares R14 with R11, both after their ECO stage.

=============================== ================= =================
Figure                          R11               R14
=============================== ================= =================
setup SS, func                  +0.8 ps           +9.1 ps
hold FF, func                   +8.0 ps           +7.4 ps
hold FF, shift                  at least +8.0 ps  -35.0 ps, 485
                                                  endpoints
clock insertion SS              378.6 ps          319.2 ps
register skew SS / TT / FF      68.2 / 53.1 /     101.4 / 89.1 /
                                47.4 ps           83.3 ps
worst region density            70.9% (north      66.2% (north-west
                                middle gap)       gap)
placed cells                    62,148            63,220
wire length                     712,334 um        750,058 um
power, workload at TT           63.0 mW           64.4 mW
IR drop, worst rail             1.36%             1.36%
scan shift, reset simulation    pass, pass        pass, pass
=============================== ================= =================

The clock figures are ``scripts/check_clock.tcl`` on the final database with
the ECO stage's extraction, and the regions ``scripts/check_regions.tcl`` on
the routed database.

6. Not checked
==============

The hand-off views were not written for R14, so the own clock check read the
ECO stage's extraction rather than the views' parasitics. The tree of R15,
which answers the skew, is not routed, and the ECO stage does not yet repair
hold in the shift mode. Detailed route shared the machine with other jobs,
so its 125 minutes are not a figure for a quiet machine.
