.. ===========================================================================
.. r12_sector_tree.rst : clock tree by sectors, balanced on global routes
.. ===========================================================================

========================================
R12 Clock Tree by Sectors
========================================

1. Run
======

R12 keeps R11's placement and reruns the tree and global-route stages with the
flow of commit ``0b3e0bb`` (``make FLOW_BUILD=build/flow_r12
FLOW_THREADS=3`` from ``place.odb`` to ``grt.odb``). It was not routed.

2. Cause and change
===================

The breakdown of R10's insertion delay by tree level
(``scripts/clock_levels.tcl``, R10 at global route, SS) put the cause in the
trunk. Splitting the regions into quarters at their centroids sent engine 1's
region, 114 um from the pin, up to the ingress gap and back, 274 um of trunk
whose root wire and repeater alone cost 147 ps.

============== =========== ============= ==========
Level          latest, ps  earliest, ps  difference
============== =========== ============= ==========
port           22.6        22.6          0.0
root           72.5        51.9          20.6
repeater       74.6        0.0           74.6
trunk          107.6       104.7         3.0
region         32.7        30.3          2.4
balancing      0.0         32.1          -32.1
cluster        37.3        32.6          4.6
gate           38.1        20.0          18.1
total          385.3       294.1         91.3
============== =========== ============= ==========

The new tree starts from the pin at the south centre (R11). A root buffer feeds
four hub drivers, each quadrant point holds one driver per sector of a 4 x 4
grid, and 45 taps feed the 279 cluster buffers. Every branch above the taps is
one wire from a driver to the inputs at its far end, with double spacing at
minimum width, since the rule deck allows no double width on M4 to M7. After
the first global route, ``flow/clock_balance.tcl`` measures every cluster on
the global routes and adds or removes the delay buffers in front of it.

3. Results at global route
==========================

The following table compares R12 with R11 at global route. The clock figures
are those of ``scripts/check_clock.tcl``, the slack the flow's estimate.

=============================== ================= =================
Figure                          R11               R12
=============================== ================= =================
insertion at SS, tree stage     412.5 ps          327.0 ps
register skew at SS, tree stage 74.7 ps           51.7 ps
insertion at SS                 364.0 ps          345.6 ps
register skew SS / TT / FF      54.3 / 42.1 /     112.1 / 104.7 /
                                38.1 ps           101.9 ps
worst clock-tree slew, TT       127.2 ps          151.1 ps
setup SS / hold FF              -7.4 / -5.4 ps    -8.6 / -9.0 ps
north middle gap                70.9%             72.5%
cells (taps, fill excluded)     62,133            62,436
SLVT share                      2.20%             6.01%
=============================== ================= =================

The insertion delay is within the limit, but the skew is not. The level
report names the cause: the latest register, in engine 3's parser, sits under
``clk_cluster_236`` (88.5 ps, against about 27 ps for a cluster stage) fed by
``clk_tap_31`` (60.6 ps). Quick global routes of the same tree on R10's
placement, without the repair steps, read 313.9 ps and 55.8 ps of skew, so
the outlier appears with the repair and legalization that follow the balance.
The register clock-pin slew reaches 62.4 ps at SS.

4. Not checked
==============

R12 was not routed, and its outlier cluster was not traced further.
