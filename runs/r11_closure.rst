.. ===========================================================================
.. r11_closure.rst : fitted wire values, scan_en tree, centred clock pin
.. ===========================================================================

===================================================
R11 Fitted Wire Values, scan_en Tree, Centred Clock
===================================================

1. Run
======

R11 is the frozen RTL run from the floorplan to the routed database with the
flow of commit ``ffd7a76`` (``make FLOW_BUILD=build/flow_r11``, 8 threads to
global route, 12 for the detailed route). It was filled, streamed and read by
the whole ``signoff run`` in ``func`` and ``shift`` as routed, before its ECO
stage. The picture shows the routed block.

.. image:: r11_routed.png

2. Causes and fixes
===================

Setup at routing. R09 met setup at global route (+3.7 ps) and missed by
63.0 ps once extracted. Timing R09's global-route database against its own
extraction showed nets routed mostly on M4 to M7 carrying 12 to 25% more
capacitance than the platform's layer values predict, and the detailed router
putting 27% more wire on M4 than the global route assigned. Layer values fitted
by least squares to the 1,386 nets on R09's paths within 50 ps of failing
(``flow/layer_rc.tcl``) moved the mean error of the estimate on those paths
from -19.8 ps to +3.1 ps and its spread from 27.0 to 17.1 ps. Global route now
repairs setup with a 25 ps margin to cover that spread.

==================================== ============ ============ ========
R09, SS, endpoints under 60 ps       platform     fitted       routed
==================================== ============ ============ ========
worst setup                          -1.7 ps      -60.8 ps     -63.0 ps
violating endpoints                  1            125          122
mean, routed less estimated          -19.8 ps     +3.1 ps
standard deviation                   27.0 ps      17.1 ps
==================================== ============ ============ ========

Data slew. Of R09's 255 pins over 320 ps, 140 were scan enables. The
placement repair had built the enable as chains of buffers up to 27 deep, each
driving 50 to 138 pins over up to 163 um, and the tree stage hung every gate
copy on its original gate's enable net (72 loads over 73 um on one net). The
enable is now a tree by region (``flow/scan_enable.tcl``), built at placement
and again after the tree over the gate copies. Its worst slew at global route
is 106 ps at SS, against 275 ps in R10.

M4 short. The context banks' ``rd_out[0]`` and VSS pins stood 0.048 um above
the history banks' M4 obstruction, where the rule asks 0.072 um. The history
row was lowered by 0.096 um.

Clock pin and region density. The south pins were spread evenly about the
centre, which put ``clk`` at x = 162.6 um instead of the south centre that the
specification plans. The clock and reset pins now straddle the centre
(``clk`` at 108.2 um). The north-west gap was over 70% because the dispatcher
alone fills 70% of its rows before the tree. The gaps now share the spare width
by logic area, and one row in seven of the north-west gap is blocked during
global placement.

3. Results
==========

The following table compares R11 with R09. Slack and slew at routing are the
sign-off's figures on extracted parasitics, the clock figures those of
``scripts/check_clock.tcl`` and the density those of
``scripts/check_regions.tcl``.

=============================== ===================== =====================
Figure                          R09                   R11
=============================== ===================== =====================
global route, setup / hold      +3.7 / -8.8 ps        -7.4 / -5.4 ps
setup at SS, routed             -63.0 ps, 122         -39.8 ps, 21
                                endpoints             endpoints
hold at FF, routed              -21.1 ps, 14          -3.3 ps, 4
                                endpoints             endpoints
data slew over 320 ps, SS       255 pins, worst 418   35 pins, worst 343
insertion at SS, routed         400.9 ps              378.6 ps
register skew SS / TT / FF      109.3 / 95.7 /        68.2 / 53.1 /
                                88.2 ps               47.4 ps
north-west gap, routed          81.1%                 66.7%
north middle gap, routed        \-                    70.9%
route violations                1 (M4 short)          0
detailed route                  59.5 min, 14 threads  85.7 min, 12 threads
routed wire length              665,700 um            715,829 um
cells (taps, fill excluded)     63,889                62,133
SLVT share                      1.32%                 2.20%
static IR drop, VSS / VDD       not run               1.36% / 1.12%
power, workload at TT           not run               63.0 mW
=============================== ===================== =====================

The sign-off's own lines for the misses that stand:

.. code-block:: text

   slack setup/func/SS   -0.039845 ns, g_engine[2].u_engine/u_parser/head_reg/QN to
                         g_engine[2].u_engine/u_parser/pointer[4]_reg/D; 21 of 27712 endpoints miss
   slack hold/func/FF    -0.003282 ns, u_ingress/credit_due[23]_reg/QN to
                         u_ingress/credit_due[22]_reg/D; 4 of 27694 endpoints miss
   electrical slew/func/SS  35 pins over; worst g_engine[0].u_engine/_4315_/A1 0.3431 ns

The worst setup path is now the parser's token-boundary loop, not the copy
engine to egress path of R09. Routing, parasitics, power, IR, DRC, LVS, port
skew, clock-pin slew and gate-level simulation pass. The clock skew passes at
every corner, and the insertion delay is 28.6 ps over the limit. It grew
14.6 ps from global route to routing.

4. ECO stage
============

The ECO stage then ran on R11 alone at 14 threads with the stage of commit
``1077c58`` (``make build/flow_r11/eco.odb``), its first run to the end. Its
first attempt had been stopped by the kernel for lack of memory when the
sign-off ran beside it. On the extracted route it repaired slew, setup and
hold, changing 60 cells, then took out every signal wire and routed 60,615
signal nets and 179 clock nets again from the kept guides, in 31 passes
(44,632 violations in the first, none in the last). The figures are the
stage's own, on its own extraction of the rerouted block.

=============================== ===================== =====================
Figure                          routed R11            after the ECO stage
=============================== ===================== =====================
setup at SS                     -39.8 ps, 21          +7.9 ps, none
                                endpoints             
hold at FF                      -6.1 ps, 4 endpoints  +8.0 ps, none
slew over 320 ps                35 pins               none
route violations                0                     0
detailed route                  85.7 min, 12 threads  113.7 min, 14 threads
peak memory of the router       27.3 GB               29.7 GB
=============================== ===================== =====================

The stage's slack before the reroute equals the sign-off's setup figure on
the same route (-39.8 ps). The ECO database was filled, streamed and read by
the whole ``signoff run``, which passed every check in both modes except the
record: setup +0.8 ps at SS (``in_ctx[0]`` into the dispatcher), hold +8.0 ps
at FF, worst slew 304 ps, no route violation. The stage's own +7.9 ps is 7 ps
above the sign-off's, which extracts the filled database. The scan shift and
four-state reset checks pass on the ECO netlist, and the north middle gap
still reads 70.9%.

5. Not checked
==============

Both sign-off runs were made without ``--record``, so ``runs/signoff.csv``
still holds an earlier run's figures. The clock check and the views were run
on the routed database before the ECO stage, not after it.
