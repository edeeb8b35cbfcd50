.. ===========================================================================
.. r07_first_pass.rst : frozen RTL through every stage to GDS
.. ===========================================================================

==========================================
R07 First Full Pass of the Frozen RTL
==========================================

1. Run
======

The frozen RTL (commit ``a097e17``) went through every flow stage from
synthesis to GDS with 8 threads (``make gds``), with the flow of commit
``f00fe46``. The sign-off command and the project's own checks then read the
result.

.. image:: r07_first_pass.png

2. Stages
=========

The figures of each stage are listed in the following table. Slack before the
routed extraction comes from the flow's own estimates (placement, then global
routing).

=========================== ============ ============ ==========================
Stage                       Setup at SS  Hold at FF   Notes
=========================== ============ ============ ==========================
synthesis                   \-           \-           58,737 cells, 21,134 um2
                                                      with macros
tree, before repair         -57.4 ps     -93.8 ps     985 gate copies, 20 SRAM
                                                      gates on ICGx4
tree, after repair          +13.6 ps     +7.9 ps      3,414 hold buffers
shift hold repair           +103.6 ps    +10.0 ps     161 hold buffers (shift)
global route, before repair -129.1 ps    -98.1 ps     no overflow, 792,646 um
global route, after repair  -37.0 ps     -57.7 ps     91 setup and 75 hold
                                                      endpoints left
=========================== ============ ============ ==========================

The tree report gives 164 to 445 ps at the clock pins (placement estimate,
SRAMs included). Global routing moved setup by 143 ps and hold by 106 ps from
the placement estimate, mostly through the clock tree, whose routed wires are
slower than the M5 estimate that the tree was built and repaired with. Hold
repair at global route then stopped on the ingress ports::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   in_ctx[2] (input port clocked by clk) -> u_ingress/ev_overflow_reg   -57.7 ps (fast)

The ingress registers are the latest of the tree (north-west gap, farthest
from the clock pin), so a port input with a minimum delay of 0 from the mean
arrival misses hold, and the same paths have no setup margin for hold
buffers. The cure is in the tree: the port registers must sit at the mean
arrival, as the specification's section 6.6 asks, which this tree does not do.

3. Detailed route
=================

The router's violations at the end of each round were the following, at
about 20 minutes a round at first and 2 to 4 minutes from the fifth on::

   45919 13155 11756 1805 933 699 617 500 308 209 122 79 59 40 38 29

The router runs up to 64 rounds. Its first round needed about 21 GB.
