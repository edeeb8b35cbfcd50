.. ===========================================================================
.. r15_clock_tree.rst : sector branches and balance on the latest register
.. ===========================================================================

===================================================
R15 Sector Branches, Balance on the Latest Register
===================================================

1. Run
======

R15 takes R14's placement (``place.odb`` and its parents, copied into
``build/h_clock5``) and runs the tree, both repair stages and global route
with the tree scripts of this record (``make FLOW_BUILD=build/h_clock5
FLOW_THREADS=4 build/h_clock5/grt.odb``, with ``-o`` on every copied file).
The tree stage took 5.5 minutes, the two repair stages 6 and global route
50. It was not routed. The clock figures are those of
``scripts/check_clock.tcl`` and ``scripts/clock_levels.tcl`` on ``grt.odb``,
the slack the flow's estimate.

2. Cause
========

R14 read 103.7 ps of register skew at SS and 342.4 ps of insertion at global
route. Two causes stood out in its level breakdown and in the latencies of
every register below each tree level.

The trunk was not balanced. Four hub buffers at the centre of the clock area
each fed one quadrant point, with one to four loads and 54 to 144 um of
route. The south-west hub ran from the centre back down round the history
banks (143.6 um of route for 95.7 um of bounding box) into four sector
drivers, which took 89.6 ps and left 190 ps of slew at their inputs. The tap
inputs spread from 138.6 to 226.8 ps at SS, so the cluster balance padded
every cluster outside that quadrant. The balance itself saw the clusters at
254.0 to 280.4 ps in its last round, and at 245.8 to 339.4 ps once its own
legalization and incremental route had run, with the south-west clusters
about 45 ps later. A rerun of R14's global-route stage from its ``cts.odb``
up to that point gave the same figures before any repair.

The leaf level was left as it was. A gate copy on ICGx2 took 15.9 ps to one
register and 33.9 ps to twelve, and the balance evened out cluster means, so
the registers above a cluster's mean stood above the target.

3. Change
=========

``flow/cts.tcl`` gives every sector a branch of its own from a root buffer
at the ``clk`` pin. A hub buffer beside the root feeds repeaters placed along
the shortest path round the macros on a 2 um grid, and the sector buffer at
the centroid of the sector's clusters and SRAM gates. Every branch has the
same number of repeaters (two on this floorplan), so that the 14 branches
differ only in wire (44 to 234 um of path). Leaf drivers take a cell by their count of registers (ICGx1 up to two,
ICGx2 up to eight, ICGx3 above, and BUFx2 to BUFx4 for the leaf buffers). The
sectors are then padded to the latest sector before the clusters are.

``flow/clock_balance.tcl`` pads the sectors on the global routes first, on
the mean of their registers, and then the clusters and SRAM gates on their
latest register. Each chain's own delay is measured rather than counted, and
a half-size delay buffer (BUFx2, SLVT) halves the step. After the legalization
and the incremental route, the clusters are measured again and one more pass
brings them back to the same target. The loads across a macro are still
handed to another driver first, as in R13.

The balance on R15's global routes printed the following lines.

::

  clock balance, sectors round 1: mean latency 259.2 to 285.3 ps at SS, 175.9 to 191.3 ps at FF, target 268.4 ps at SS
  clock balance, clusters round 3: latest latency 275.4 to 291.5 ps at SS, 178.0 to 206.0 ps at FF, target 283.5 ps at SS
  clock balance, clusters round 1: latest latency 270.2 to 304.9 ps at SS, 180.3 to 206.9 ps at FF, target 283.5 ps at SS
  clock balance, final routes: latest register by cluster 275.2 to 296.6 ps at SS

The level report for the latest and the earliest register at SS follows.

::

  level              stages     latest   stages   earliest difference
  port                    1        5.1        1        5.1      0.0
  root                    1       31.8        1       31.5      0.3
  repeater                2       72.4        2       62.2     10.2
  hub                     1       35.3        1       32.9      2.4
  sector                  1       26.8        1       22.7      4.1
  tap                     1       26.9        1       21.9      5.0
  balancing delay         2       42.4        2       38.6      3.9
  cluster                 1       33.5        1       29.5      4.0
  gate                    1       22.4        1       15.1      7.3
  total                          296.6               259.5     37.1

4. Results
==========

The following table compares R15 with R14. Both tree-stage rows are the
clock check on ``cts_tree.odb`` with placement estimates, the other rows are
at global route.

=============================== ================= =================
Figure                          R14               R15
=============================== ================= =================
insertion at SS, tree stage     329.6 ps          318.9 ps
register skew SS / TT / FF,     53.1 / 52.8 /     65.5 / 67.7 /
tree stage                      54.5 ps           69.4 ps
insertion at SS                 342.4 ps          296.6 ps
mean register latency at SS     279.3 ps          281.3 ps
register skew SS / TT / FF      103.7 / 91.4 /    37.1 / 30.2 /
                                87.7 ps           28.0 ps
SRAM clock pins at SS           251.1 to 328.5 ps 277.8 to 291.7 ps
clock buffers, both clocks      934               1033
of which delay buffers          230               305
register clock-pin slew, SS     60.0 ps           59.1 ps
worst clock-tree slew, TT       193.3 ps          108.8 ps
setup SS                        -40.4 ps, 12      +2.1 ps, 0
                                endpoints         endpoints
hold FF                         -16.2 ps, 3       -6.9 ps, 2
                                endpoints         endpoints
ingress registers to mean       -27.1 / +53.5 ps  -6.9 / +12.2 ps
egress registers to mean        -23.3 / +0.5 ps   -15.1 / +6.8 ps
cells (taps, fill excluded)     63,202            62,657
=============================== ================= =================

The clock check passes at every corner in both modes. The worst tree slew is
now at the clock pin of context bank 3, which its SRAM gate drives with
109.0 ps in R14 as well. The two hold misses end at context bank 0's inputs.

5. Not checked
==============

R15 was not routed, so its figures rest on the global routes. The tree-stage
skew is worse than R14's under the check's placement estimate, since the
tree stage balances with another wire model and the global-route balance
settles the tree. The leaf sizing trimmed only the heavy end of the leaf
stage (13.2 to 37.9 ps at SS, against 13.1 to 38.5 ps). The tree holds 99
more buffers than R14's, 75 of them delay buffers, and padding whole taps
instead of their clusters was not tried. A test of the new balance on R14's
global-route database in a session without pin access stopped with GRT-0183
(heap underflow) on an SRAM gate's delay net. R15's own run did not.
