.. ===========================================================================
.. r20s_stateless_eco.rst : stateless revision signed off on R20
.. ===========================================================================

===========================================
R20s Stateless Revision Signed Off on R20
===========================================

1. Run
======

R20s is the stateless revision's edit of R20, the base of the mended RTL
(``runs/r20_gate_stage.rst``, RTL ``c700f1d``). The patch is the one
regenerated for the mended RTL (offsets only). The edit, the route, the
finish stage and the stream ran by ``make eco-layout`` at commit
``7de0436`` on R20's final database, after ``make eco-synth``. The picture
is ``r20s_routed.png``.

The first start of the edit stopped, as it is meant to, at the frozen
exceptions: R20's synthesis and repair name the reject register's two
next-state gates ``_21713_`` and ``_21714_`` and the repair buffer
``place3705`` (R18's were ``_22151_``, ``_22152_`` and ``place5035``). Its
timing on global-route estimates also read -28.9 ps at SS in 11 endpoints,
all at the parsers' ``fill`` registers, against +11.4 ps for the base alone
on the same estimates. The path of the worst endpoint passes no added cell:

::

  u_ingress/queue_count[17]_reg/QN      7 loads   96.1 ps
  u_ingress/_13614_/Y  NAND2x1          7 loads  116.8 ps   16.2 fF
  ...
  g_engine[3].u_engine/u_parser/fill[3]_reg/D         slack -28.9 ps

The edit connects two base gates, ``u_ingress/_17147_`` and ``_17155_`` at
(9.6, 54.0) um, to the output of ``_13614_`` at (35.0, 78.8) um, 50 um
away. The repair may size only added cells and buffer only their nets, so
it could not mend a base net. The edit stage (``eco/layout.tcl``) now puts
a buffer at the driver of any base net whose new loads lie over 20 um from
it, and moves those loads behind it. On R20 that rule placed 10 buffers
(``eco_far_1`` to ``eco_far_10``), one of them on the ``_13614_`` net. The
stage also reports the paths through every touched net
(``eco_layout_setup_touched.rpt``), where the path above shows.

=================== ========= =========== ==============================
Stage               Threads   Minutes     Result
=================== ========= =========== ==============================
patched synthesis   4         about 10    beside the first edit
edit and repair     4         4           88 added (76 of the edit, 10
                                          far-load buffers, 2 repair
                                          buffers), 4 removed, none moved,
                                          4 flops, 228 nets touched;
                                          setup +7.5 ps at SS, hold
                                          -4.2 ps at FF (the base's own
                                          figure) on global-route
                                          estimates
route stage         12        44.7        0 markers after 12 passes
finish, no reroute  12        2.5         0 markers; setup +9.5 ps SS,
                                          hold +7.9 ps FF
stream              1         2           GDS merged
=================== ========= =========== ==============================

The four new flops are ``u_swap/queue_restore[0..3]_reg``, on the clock
leaves ``u_swap/_3279_`` to ``_3282_`` and scan chains into
``u_swap/queue[8]``, ``[20]``, ``[32]`` and ``[44]_reg``, as in R18s. The
edit used no spare cell.

2. Route
========

The route stage removed the wires of 3,905 signal and 281 clock nets with a
pin on a worker boundary of the router's first three passes, kept the
wires of the other 60,190 nets, and routed the 228 nets of the edit in one
start with no DRT-1231:

::

  eco: 228 nets of the edit to route, wires of 3905 signal and 281 clock nets on worker boundaries removed, 60190 nets kept

The violation counts after each pass read::

  22187 2141 1279 134 60 36 36 3 3 2 2 0

The detailed route took 40.6 minutes (3 of pin access, then 10.7, 10.1 and
4.9 minutes for the first three passes), 28.7 GB peak. The finish stage
read no marker, so its local reroute did not run, filled (227,887 fillers,
227,579 of them as in the base), extracted and timed. R18s's route stage had
taken 102 minutes for 9 passes, 40 of them in the first two.

3. Sign-off
===========

``make signoff SIGNOFF_ARGS=--record`` at commit ``7de0436`` found every
stage of both revisions up to date by content but R20s's views (7 minutes),
passed all 17 steps in 57 minutes, and wrote the rows of both
configurations into ``runs/signoff.csv``. The base's run ended SIGNOFF PASS
with 28 checks passed (13.2 minutes, 15.3 GB), the revision's with 29
(12.7 minutes, 17.3 GB):

::

  PASS  frozen       7 of 7 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  goals        6 of 6 items passed
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS lzs_decomp_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The slack by mode and corner is as follows (ps).

====== ========= ========= ========= ========= ========= =========
Mode   Setup SS  Setup TT  Setup FF  Hold SS   Hold TT   Hold FF
====== ========= ========= ========= ========= ========= =========
func   +9.5      +172.6    +252.6    +27.0     +15.0     +7.9
shift  +112.1    +206.1    +253.3    +27.0     +15.0     +7.9
====== ========= ========= ========= ========= ========= =========

Every frozen item shows 0 changes beyond the five listed exceptions (ports,
pins, pin order, outline, clock tree, placement). Static IR drop is 1.35% on
``VSS`` and 1.13% on ``VDD``, power 64.18 mW at TT, 64,271 cells placed,
88 cells added or moved against 300, four registers added. The mutant check
passes with 28 of 30 caught: survivors 17 (the copy engine's extension-take
term) and 20 (the dispatcher's victim term), which ``make proof-mutant18``
and ``make proof-mutant20`` prove output-equivalent. The worst data slew is
318.9 ps at ``u_swap/write_data[30]_reg/D`` at SS, within the 320 ps limit.

The figures against R18s and the base:

=========================== ============ ============ ============
Figure                      R18s         R20          R20s
=========================== ============ ============ ============
setup SS, ``func``          +8.8 ps      +8.8 ps      +9.5 ps
hold FF                     +7.3 ps      +8.0 ps      +7.9 ps
cells added, removed        81, 4        \-           88, 4
route                       102 min, 0   \-           44.7 min, 0
                            markers                   markers
power at TT                 64.10 mW     64.46 mW     64.18 mW
IR drop, ``VSS``            1.35%        1.36%        1.35%
placed cells                63,908       64,187       64,271
=========================== ============ ============ ============

The worst setup path at SS is the base's own
(``g_engine[0].u_engine/u_copy/output_count[0]_reg`` to a clock gate's
enable), 0.7 ps better than in R20 on the revision's own extraction. The
cause of the difference was not traced.

``make signoff SIGNOFF_ARGS=--release`` at commit ``4fdcaf7`` then found
every stage up to date again, passed all 17 steps in 50 minutes, and both
runs ended SIGNOFF PASS with the locked limits and the record compared, at
the same figures:

::

  PASS  record       16 of 16 items passed
  SIGNOFF PASS lzs_decomp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  record       18 of 18 items passed
  SIGNOFF PASS lzs_decomp_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Beside it, ``make proof-mutant20`` (43 s, its self-test failing as it must)
and ``make proof-mutant18`` (51 minutes) proved both survivors
output-equivalent on the mended RTL.

4. Own Checks
=============

The own checks ran on the revision's files in the same ``make signoff`` and
all pass.

========================= ======================================================
Check                     Result
========================= ======================================================
``eco-views``             every view complete (LEF, Liberty, SPEF, netlist, SDC,
                          GDS), 7 minutes
``eco-scan-shift``        eight chains shift with no mismatch
``eco-reset-sim``         every reset case passes on the patched RTL
``eco-reset-sim-netlist`` every reset case passes on ``build/eco_layout/6_final.v``
                          (the handshake and interrupt outputs low from each
                          reset's fall)
``eco-metrics``           insertion 289.4 ps at SS; register skew 45.8 / 34.2 /
                          31.2 ps at SS / TT / FF; 58.67% utilization with
                          spares; SLVT 5.85% of 64,271 cells
``eco-regions``           worst region 67.5% (north-west gap); 17 hold cells in
                          the SRAM input budget
``eco-scan-skew``         ``pclk`` up to 96.9 ps after ``clk`` and 14.0 ps
                          before it at FF
``pin-order-check``       ``doc/pin_order.rst`` matches the final database
                          (``PIN_ORDER_DB=build/eco_layout/6_final.odb``, run
                          by hand after the record run)
========================= ======================================================

The clock tree's worst slew at TT is 82.1 ps at ``g_store[3]``'s SRAM clock
pin, within the 100 ps bar for SRAM clock pins, as for the base.

.. image:: r20s_routed.png
