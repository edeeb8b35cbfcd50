.. ===========================================================================
.. r17s_stateless_eco.rst : stateless revision on R17, route not closed
.. ===========================================================================

=============================================
R17s Stateless Revision on R17, Route Open
=============================================

1. Run
======

R17s is the stateless revision's edit of R17, the base with the decode
counter fix (``runs/r17_signoff.rst``). The patch, the edit script and the
sign-off configuration are R16s2's; the configuration runs ``decode_count``
as well (commit ``051c1ae``). The edit ran inside ``make signoff
SIGNOFF_ARGS=--record`` from a clean clone of commit ``50b7c76``, after the
base's views, own checks and sign-off. It is not signed off: its route
ended with markers that no stage has cleared yet.

======================= =========== =========== ===========================
Stage                   Threads     Minutes     Result
======================= =========== =========== ===========================
patched synthesis       4           2           as R16s2's patch
edit and repair         4           5           81 added (78 and 3 repair
                                                buffers), 4 removed (3
                                                dead cells and 1 register),
                                                none moved, 4 flops, 222
                                                nets touched; setup
                                                +17.4 ps, hold -19.2 ps at
                                                global route
route, one stage        12          135         stopped at the 43rd pass
                                                (memory), 1 marker
route stage, 20 passes  12          107         2 markers
finish stage            12          \-          stopped, see section 2
======================= =========== =========== ===========================

The four new flops are ``u_swap/queue_restore[0..3]_reg``, on the clock
leaves and scan chains that R16s2's took.

2. Route
========

The first route (commit ``50b7c76``) ran in one stage, ``eco/route.tcl``,
which stops on any marker. At 12 threads the router went from 47,412
markers after its first pass to 2 after its 15th, in engine 2's bit parser
(a short on M2 between two of its nets, and a spacing to ``VSS`` on M3),
and to 1 after its 29th. Its passes from the 21st on took about 30 minutes.
At the 43rd pass the kernel stopped the router for want of memory (27.5 GB
resident), because a sign-off run of the base had been started beside it;
no database was written. Routes run alone since.

Commits ``da3a34a`` and ``a19465d`` split the route in two stages. The
route stage writes its database after 20 passes whatever markers stand (the
edit of R16 had routed clean at its 19th). Run from a clean clone of
``a19465d``, it gave the first route's counts pass for pass (47,412, 7,548,
4,980, ... 3, 2, 2) and wrote ``route.odb`` with the same 2 markers in 107
minutes. The finish stage reads the router's marker report and, while
markers stand, removes the wires of the nets that a marker names and of
every signal net with a pin on a cell within a halo around it (2 um: 281
nets), and routes them again from their guides with every other wire kept
(``eco/route_repair.tcl``).

That reroute stopped with DRT-1231 (a pin without an access point) on pins
of nets that kept their wires, far from the markers:

::

  [ERROR DRT-1231] Pin u_ingress/queue_slots\[113\]_reg/D does not have access point
  [ERROR DRT-1231] Pin u_ingress/queue_slots\[1144\]_reg/SE does not have access point

Commit ``7d095ea`` then removed those pins' net wires as well and started the
router again in the same session, up to five times. The second start
stopped on three other pins (``u_ingress/queue_slots[392]_reg/D``,
``g_engine[0].u_engine/in_slots[61]_reg/SE``,
``u_ingress/queue_slots[2044]_reg/SE``), further on in its first pass, and
its marker count began where the first start's had stopped (403, then 808
and 1,253). The third start was stopped by hand in its first pass, and the
retry was taken out again: the finish stage now makes one start and, on
DRT-1231, fails and names the pins.

Two runs outside the flow, on ``route.odb`` in sessions of their own, then
showed the following. With every wire kept, the router stopped on the same
two pins as the first start. With the markers' nets and the two pins' nets
removed, it stopped on the same three pins as the second start, with the
same increments of its marker count (405 at 30% of the first pass, 850 at
60%); so the second start in one session routed as a session of its own
does, and only its count began from the first start's. Each start finds
pins without access points further on in the die. A third run of its own, with the
wires of the five named pins' nets removed as well, ended the router's first
pass with no DRT-1231 and 1,635 markers; its later passes had not ended when
this record was written. The base's own
ECO stage and the route stage reroute every signal net from its guides for
the same reason (DRT-1231 with the base's wires kept, on the edit of R16).

3. Next
=======

Ways that are open: further starts, each removing the wires of the pins
that the last one named (about ten minutes a start to its stop; how many
are needed is not known); the route stage at another thread count, where
the router's passes differ (the edit of R16 routed clean at 12); more
passes of the route stage (1 marker from the 29th); or the whole reroute
from the guides, as the route stage does, with the marker nets' guides
changed.

4. State
========

The sign-off of the stateless revision stands for the RTL before the decode
counter fix only (R16s2, ``runs/r16s2_stateless_eco.rst``). The revision's
function checks on the RTL with the fix pass in CI (``make eco-bench``, and
``signoff/lzs_decomp_eco.toml`` with ``--only lock,design,bench,coverage,mutants``).
