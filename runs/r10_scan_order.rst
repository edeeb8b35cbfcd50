.. ===========================================================================
.. r10_scan_order.rst : scan chains ordered along the clock tree
.. ===========================================================================

=============================================
R10 Scan Chains Ordered Along the Clock Tree
=============================================

1. Run
======

R09 needed 4,465 hold buffers at the tree stage, most of them on scan links
between two clock leaves, and they crowded the north-west gap. R10 keeps
R09's placement and reruns the stages from the clock tree with the flow of
commit ``2d0d5ff`` (``make FLOW_BUILD=build/flow_r10 FLOW_THREADS=6`` to
global route), in which the tree stage orders each scan chain along the
clock tree. The picture shows the block at global route.

.. image:: r10_scan_order.png

2. Change
=========

Each chain keeps its flops, its ports and its first and last flop, so the
rule that no chain ends on a synchronizer's first stage still holds. The
flops in between are walked region by region, cluster by cluster and leaf by
leaf, with a short path inside each cluster, and a link towards a flop that
is clocked later costs more than one towards an earlier flop. In a trial on
the R09 parents the links that cross clock leaves fell from 9,218 to 3,172
of 11,644, and the chain wire grew from 19.9 to 31.8 mm. The scan shift
check passed on that trial's netlist after the tree stage (8 chains, no
mismatch).

3. Results at global route
==========================

The figures are listed in the following table, with R09 for comparison.
Slack is the flow's estimate.

=============================== ================= =================
Figure                          R09               R10
=============================== ================= =================
hold endpoints, tree stage      4,845             1,149
hold buffers, tree stage        4,465             776
hold buffers, shift             143               79
tree stage, after repair        +22.1 / +8.1 ps   +23.0 / +7.9 ps
(setup SS / hold FF)
global route, before repair     -91.3 / -36.9 ps  -119.5 / -13.8 ps
global route, after repair      +3.7 / -8.8 ps    +2.3 / -8.7 ps
hold buffers, global route      160               92
overflow                        0                 0
global route wire length        773,738 um        782,884 um
cells (taps, fill excluded)     63,889            60,165
north-west gap density          81.1%             74.7%
hold cells at SRAM inputs       50                46
insertion at SS                 392.5 ps          385.3 ps
register skew SS / TT / FF      96.9 / 82.6 /     91.3 / 83.6 /
                                78.5 ps           79.3 ps
worst clock-tree slew, TT       144.0 ps          136.1 ps
=============================== ================= =================

The north-west gap is still over 70%: the logic, flops, taps and repair
buffers there fill about 65% before any hold buffer or gate copy.

4. Not checked
==============

R10 was not routed: detailed routing, the ECO stage, the GDS and the
sign-off are open. The scan shift check was run only on the trial netlist
described above.
