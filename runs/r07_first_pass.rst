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
It had not ended when the work stopped, after 21 rounds with 22 violations
left for three rounds, so no routed database, GDS, hand-off views or whole
sign-off run came from this pass.

4. Own checks on the global-route database
==========================================

The project's own checks read ``grt.odb`` (global routes, before detailed
routing), with parasitics estimated from the routing guides. Their figures
are listed in the following table.

=============================== ================= ===================== ======
Check                           Limit             Measured              Result
=============================== ================= ===================== ======
utilization, 52% definition     70% after tree    59.40%                pass
SLVT share of cells             28%               0.86% (575 of 66,733) pass
insertion at SS (latest flop)   350 ps            519.6 ps              FAIL
skew at SS / TT / FF            80 ps             228.0 / 203.7 /       FAIL
                                                  189.4 ps
worst clock-tree slew at SS     not limited       292.0 ps at a leaf    info
                                by the SDC        buffer's input
worst region density            70%               80.7% (north-west     FAIL
                                                  gap)
hold cells at SRAM inputs       2 per input       539 (0.24 per input)  pass
scan shift, 8 chains            no mismatch       0 of 1,698 to 3,106   pass
                                                  bits each
four-state reset simulation     no X output       none                  pass
=============================== ================= ===================== ======

Nearly all hold cells at SRAM inputs sit in front of the context banks (266 to
518 each) and one to eleven in front of each history bank. The north-west gap
holds the dispatcher, most of the 3,414 hold buffers of the tree stage and the
copies of its clock gates, and is at 80.7% against 68% before (R05 64.9%).

The spread of the tree (291.6 to 519.6 ps at SS) and the slow leaf inputs
say that the upper tree is not buffered along its long wires. The tree was
built against the M5 wire estimate, under which it read 297 to 405 ps (R06).

5. Next steps
=============

- Rebuild the tree with buffers along the trunk (buffer distance) and the
  port registers of each interface as one leaf cluster at the mean arrival,
  then repair at global route again. The ingress hold misses and the skew
  both come from the tree.
- Move hold cells and gate copies out of the north-west gap, or widen it.
- Route to the end, then the whole ``signoff run`` in both modes with the
  misses in ``signoff/pending``.

6. Not checked
==============

The sign-off command was not run on a routed database. Its logic checks (size,
equivalence, RTL match, structure, crossings) passed on this netlist at global
route, and its gate-level simulation passed 22 of 22 there once the bench
assigned every input at module level. Timing, clocks, electrical, power, IR,
routing, antenna, DRC and LVS are not judged. The hand-off views were built
only on the R05 placement.
