.. ===========================================================================
.. r09_clock_rebuilt.rst : clock tree built by script, port buffers, ECO stage
.. ===========================================================================

===========================================
R09 Clock Tree Built by Script
===========================================

1. Run
======

R08 showed that the clock tree caused most of the sign-off misses: insertion,
skew, port skew, clock-pin slew, the ingress hold misses and the setup misses
into the dispatcher. R09 keeps the synthesized netlist, floorplan, scan
chains and global placement of R07 and reruns every stage from detailed
placement, with the flow of commit ``7a958cd``
(``make FLOW_BUILD=build/flow_r09 FLOW_THREADS=12`` to global route, then
``FLOW_THREADS=14`` for detailed routing). The picture shows the block at
global route.

.. image:: r09_clock_rebuilt.png

2. Changes
==========

The tree builder put the clock gates into groups of four over up to 168 um
and the 1,785 registers without an enable into a second tree, which it
balanced against the gates only at its root. R07's latest path ran through
a buffer driving 11 leaf buffers over about 100 um, with 292 ps of slew at
the leaf input. The clk tree is therefore built by the tree script itself:

- gate copies and leaf buffers (BUFx4, SLVT) of at most 12 registers within
  12 um;
- clusters of at most 10 leaf drivers within 20 um under a BUFx8 (SLVT),
  and regions of at most 16 clusters within 50 um under a BUFx12 (SLVT);
  the SRAM gates move to their SRAM's clock pin and hang on the region roots;
- a trunk of BUFx12 (SLVT) from the clk pin, split in quarters at each level,
  with repeaters every 160 um;
- delay buffers in front of each early cluster, up to the 80th percentile of
  the cluster latencies at SS and FF.

The tree builder keeps only pclk. The port budgets take as their reference
the register nearest the mean clock arrival, chosen when the constraints are
read; the repair and global-route stages now estimate placement parasitics
before reading them, since without parasitics the choice fell on a register
27 ps before the mean.

Every port that meets logic gets a buffer at placement (110 ports), and slew
is repaired with a 10 ps margin after the setup repair at global route. An
ECO stage (``flow/eco.tcl``, after an extraction in its own session) repairs
slew, setup and hold on the routed parasitics and reroutes the changed nets.

3. Results at global route
==========================

The figures of each stage are listed in the following table, with R07 for
comparison. Slack is the flow's estimate (placement, then global routes).

=============================== ================= =================
Figure                          R07               R09
=============================== ================= =================
tree stage: setup SS / hold FF  -57.4 / -93.8 ps  -49.4 / -46.9 ps
before repair
hold buffers, tree stage        3,414             4,465
hold buffers, shift             161               143
gate copies                     985               1,694
global route, before repair     -129.1 / -98.1 ps -91.3 / -36.9 ps
global route, after repair      -37.0 / -57.7 ps  +3.7 / -8.8 ps
endpoints left (setup / hold)   91 / 75           0 / 1
overflow                        0                 0
global route wire length        792,646 um        773,738 um
global route stage time         about 66 min      16 min
=============================== ================= =================

The project's own checks on the global-route database (parasitics from the
routing guides) give the following clock figures.

=================== ============= =============== ===============
Corner              Insertion ps  Skew, registers Skew, SRAM pins
=================== ============= =============== ===============
SS                  392.5         96.9 ps         60.5 ps
TT                  305.4         82.6 ps         63.0 ps
FF                  261.3         78.5 ps         66.5 ps
=================== ============= =============== ===============

Insertion at SS is 392.5 ps against the specification's 350 ps, and skew is
over 80 ps at SS and TT. The worst clock-tree slew is 144 ps at a trunk
buffer input (149 ps at SS), against the sign-off's 60 ps bar at TT for
register clock pins, which this check does not measure. The north-west gap
is at 81.1% against 70%, SLVT is 1.32% of the cells, and utilization 58.0%.

4. Causes of what is left
=========================

- Hold buffers. The tree-stage repair found 4,845 hold endpoints. In a
  trial of the same tree, 4,060 of 5,168 such endpoints were scan-in pins of
  chain links between two clock leaves. The
  chains are stitched by location before the tree exists, so a link often
  crosses leaves. A re-stitch by clock leaf after the tree should remove most
  of the 4,465 buffers, which crowd the north-west gap.
- Insertion. The latest registers sit at the far end of the trunk from the
  south-centre clk pin. The trunk repeaters and the delay buffers add levels.
- The flow's clock balancing reads the arrival procedure of the sign-off's
  SDC helper, which is internal to that helper.

5. Detailed route and sign-off
==============================

The detailed route ran with 14 threads in 59.5 minutes, against 2 h 58 min
for R07 with 8. Its violations at the end of each round were::

   45906 12684 10536 888 203 120 63 33 6 6 4 4 2 2 ... 1

and the one left is the same M4 spacing short at the engine 1 even history
bank's st_rdata[0] pin as in R08. The ECO stage did not complete in time on
R09: its first attempts stopped on a pin without an access point
(DRT-1231), which the stage now handles by clearing the pin's neighbourhood
and routing again (seen to work once, then stopped unfinished). The
sign-off therefore read R09 as routed, with the routed database taken in
place of the ECO stage's output (``build/flow_r09n``), filled and streamed
with the fill and GDS stages of commit ``7a958cd``.

.. image:: r09_routed.png

The whole ``signoff run`` in ``func`` and ``shift`` (with ``--record``)
gave the following changes against R08.

=============================== ===================== =====================
Item                            R08                   R09
=============================== ===================== =====================
setup, func SS                  -53.8 ps, 177         -63.0 ps, 122
                                endpoints             endpoints
hold, func FF                   -34.2 ps, 26          -21.1 ps, 14
                                endpoints (in_ctx)    endpoints (scan_in)
port registers from the mean    144.7 ps, 200 of 372  pass
clock-pin slew at TT            223.1 ps, 584 pins    pass
data slew at SS                 703 pins over         255 pins over
port buffers                    25 ports without      pass
routing                         1 M4 short            1 M4 short (same pin)
parasitics                      pass                  196 nets partial
power, IR                       pass                  error
=============================== ===================== =====================

The power and IR checks stopped because the SPEF did not match the layout::

   error run: the parasitics do not fit the layout
   (instance port_buffer_scan_out\[5\]:Y not found)

The port buffers that placement added carry the port's bus brackets in their
top-level instance names, which read as a bus index in the netlist and the
SPEF. The same buffers' nets are among the 196 with partial parasitics. The
flow now names them with underscores (commit ``3a2908c``), not yet rerun.

The project's own checks on the routed R09 (SPEF of ``make views``) are
listed in the following table.

=============================== ================= =====================
Check                           Limit             Measured
=============================== ================= =====================
insertion at SS                 350 ps            400.9 ps, FAIL
register skew SS / TT / FF      80 ps             109.3 / 95.7 / 88.2
                                                  ps, FAIL
worst clock-tree slew           info              153.0 ps at a trunk
                                                  buffer input (SS)
north-west gap                  70%               81.1%, FAIL
hold cells at SRAM inputs       2 per input       50
SLVT share                      28%               1.32%
scan shift, 8 chains            no mismatch       pass
four-state reset simulation     no X output       pass
=============================== ================= =====================

6. Not checked
==============

The ECO stage has not run to its end on any database, so the routed R09 had
no repair on routed parasitics. Setup at SS came out 67 ps worse than the
global-route estimate.
