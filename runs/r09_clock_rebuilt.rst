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

5. Not checked
==============

Detailed routing, the ECO stage, fill, GDS and the sign-off had not finished
on R09 when this record was written. The scan shift and reset checks were not
run on the R09 netlist.
