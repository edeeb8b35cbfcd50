.. ===========================================================================
.. r13_clock_balance.rst : clock loads kept off macro crossings
.. ===========================================================================

=========================================
R13 Clock Loads Kept Off Macro Crossings
=========================================

1. Run
======

R13 reruns R12's global-route stage from R12's ``cts.odb`` with the balance of
commit ``9e67dd1`` (``make FLOW_BUILD=build/h_clock3 FLOW_THREADS=2`` to
``grt.odb``, 77 minutes). It was not routed.

2. Cause and change
===================

R12's skew of 112.1 ps came from two clock nets. Neither was moved, resized or
buffered by repair. Each had to cross a macro wall: tap 31 at (136.0, 60.8)
fed three clusters east of engine 2's odd history bank, and cluster 236 at
(147.7, 57.0) fed two engine 3 gate copies west of it. Context bank 2 starts
0.1 um above that history bank, so no path at cell level joins the two sides,
and a global route after the balance sent both nets down to the die edge and
back under the history banks.

=================== ============= ================== ===========
Net (R12, SS)       bounding box  global-route wire  stage delay
=================== ============= ================== ===========
clk_tap_31_clk      52.6 um       167.0 um           60.6 ps
clk_cluster_236_clk 37.7 um       145.3 um           88.5 ps
=================== ============= ================== ===========

Before its rounds, the balance now hands any tap or cluster load that its
driver can reach only across a macro to the nearest driver of the same level
that can, at most two loads over that level's largest fanout. On R12 it moved
six loads.

3. Results at global route
==========================

The following table compares R13 with R12. The clock figures are those of
``scripts/check_clock.tcl`` in ``func``, the slack the flow's estimate.

=============================== ================= =================
Figure                          R12               R13
=============================== ================= =================
insertion at SS                 345.6 ps          296.8 ps
register skew SS / TT / FF      112.1 / 104.7 /   63.2 / 56.3 /
                                101.9 ps          55.1 ps
setup SS                        -8.6 ps, 13       -20.5 ps, 2
                                endpoints         endpoints
hold FF                         -9.0 ps, 3        -1.0 ps, 1
                                endpoints         endpoint
register clock-pin slew, TT     \-                43.6 ps
=============================== ================= =================

The worst setup path now runs from the dispatcher's ``stage_slot[1]`` to
engine 3's parser, a data path across the die.

4. Not checked
==============

R13 was not routed, and the shift mode was not read. The tree stage itself
still groups loads across macros; the same test in the tree's own grouping
would need a rerun from placement.
