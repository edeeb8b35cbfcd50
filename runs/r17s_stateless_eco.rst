.. ===========================================================================
.. r17s_stateless_eco.rst : stateless revision signed off on R17
.. ===========================================================================

============================================
R17s Stateless Revision Signed Off on R17
============================================

1. Run
======

R17s is the stateless revision's edit of R17, the base with the decode
counter fix (``runs/r17_signoff.rst``). The patch, the edit script and the
sign-off configuration are R16s2's; the configuration runs ``decode_count``
as well (commit ``051c1ae``). The edit and the route stage ran inside ``make
signoff SIGNOFF_ARGS=--record`` from clean clones of commits ``50b7c76`` and
``a19465d``; the route stage left 2 markers, which the local reroute of
commit ``3bcb288`` cleared (section 2). ``make signoff
SIGNOFF_ARGS=--record`` from a clean clone of ``3bcb288`` then passed every
step but one check of the revision's sign-off, ``frozen``, which commit
``3ad6686`` answered (section 3). The picture is ``r17s_routed.png``.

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
local reroute, 3 starts 12          76          0 markers, 28.3 GB peak
fill, extraction        12          3           setup +6.5 ps SS, hold
                                                +7.0 ps FF
stream                  1           1           GDS merged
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
router again in the same session. The second start stopped on three other
pins (``u_ingress/queue_slots[392]_reg/D``,
``g_engine[0].u_engine/in_slots[61]_reg/SE``,
``u_ingress/queue_slots[2044]_reg/SE``), further on in its first pass, and
its marker count began where the first start's had stopped (403, then 808
and 1,253). That retry was taken out again (commit ``c1addc3``).

Two runs outside the flow, on ``route.odb`` in sessions of their own, then
showed the following. With every wire kept, the router stopped on the same
two pins as the first start. With the markers' nets and the two pins' nets
removed, it stopped on the same three pins as the second start, with the
same increments of its marker count (405 at 30% of the first pass, 850 at
60%); so each start finds pins without access points further on in the die,
in a session of its own as in the first one, and only the count carried
over. A third run of its own, with the wires of the five named pins' nets
removed as well, ended the router's first pass with no DRT-1231.

Commit ``3bcb288`` makes each start an OpenROAD session of its own
(``eco/route_fix.tcl``, run by the make rule up to ten times): a start that
stops on DRT-1231 adds the named pins to a state file in the build folder
and ends with exit code 3, and the next start reads ``route.odb`` afresh and
reroutes those pins' nets as well. Run by ``make eco-layout`` from a clean
clone of that commit, on the route stage's database:

=========== ======= ============ ======================================
Start       Nets    Minutes      Result
=========== ======= ============ ======================================
1           281     10           DRT-1231 at ``u_ingress/queue_slots[113]_reg/D``, ``[1144]_reg/SE``
2           283     13           DRT-1231 at the three pins above
3           286     53           0 markers after 13 passes
=========== ======= ============ ======================================

The third start's passes counted 1,635, 671, 500, 292, 199, 152, 148, 111,
60, 7, 2, 2 and 0 markers across the die (the first two passes took 10 and
12 minutes, the others 0.4 to 3.4). Its wire length is 735,914 um against
the route stage's 735,945 um. One round was enough, so
the halo never grew. The finish stage then read 0 markers, filled (235,654
fillers, 235,404 as in the base), extracted and timed:

::

  slow     worst setup      6.5 ps   worst hold     23.7 ps
  fast     worst setup    250.3 ps   worst hold      7.0 ps
  route violations                      0
  route repair rounds                   1
  route repair starts                   3
  route repair minutes               74.3

3. Sign-off
===========

``make signoff SIGNOFF_ARGS=--record`` from a clean clone of ``3bcb288``
found every stage of both revisions up to date by content, passed the
base's views, own checks and ``signoff run --record`` (SIGNOFF PASS, 27
checks, the base rows of ``runs/signoff.csv`` unchanged), the revision's
views and own checks, and 27 checks of the revision's sign-off. Its one
failure was ``frozen``:

::

  FAIL  frozen       6 of 7 items passed, 312 s
          fail placement: 1 changes: u_ingress.place5035 (removed)
          note: placement: frozen.except allows 3 changes

``u_ingress/place5035`` is a buffer that the base's placement repair put on
``u_ingress/_12761_``; its three loads are cells whose inputs the patch's
logic takes over, so the edit leaves it without a load and removes it with
the reject register and its two gates (``reports/eco_layout_cells.txt``).
The frozen exceptions were written from the edit of R16, whose base had no
such buffer. Commit ``3ad6686`` adds it to the exceptions with its reason;
``signoff run --only frozen`` on the same database then passed (7 of 7,
placement exceptions 4).

``make signoff SIGNOFF_ARGS=--release`` from a clean clone of ``3ad6686``
beside the specification's locked limits found every stage of both
revisions up to date, passed all twelve steps, and both sign-off runs ended
SIGNOFF PASS with the lock and the record compared (the base: 29 checks,
the figures as in ``runs/r17_signoff.rst``). The revision's run took 15
minutes:

::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  slack        42 of 42 items passed, 226 s
  PASS  frozen       7 of 7 items passed, 307 s
          note: placement: frozen.except allows 4 changes
  PASS  gatesim      24 of 24 items passed, 424 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS lzs_decomp_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The slack by mode and corner is as follows (ps).

====== ========= ========= ========= ========= ========= =========
Mode   Setup SS  Setup TT  Setup FF  Hold SS   Hold TT   Hold FF
====== ========= ========= ========= ========= ========= =========
func   +6.5      +175.8    +253.2    +23.7     +15.5     +7.0
shift  +110.5    +205.7    +253.2    +23.7     +15.5     +7.0
====== ========= ========= ========= ========= ========= =========

The worst setup path is in engine 2's bit parser (``head_reg`` to
``fill[3]_reg``), the worst hold path at FF the decode counter's snapshot
(``count_framing[6]_reg`` to ``snap_hold[38]_reg``). Static IR drop is
1.35% on VSS and 1.11% on VDD, power 64.07 mW at TT, 81 cells added or
moved against 300, four registers added. The mutant check passes with 28 of
30 caught; its survivors, numbered 17 and 20, are the ones that ``make
proof-mutant18`` and ``make proof-mutant20`` prove output-equivalent.

4. Own Checks
=============

The own checks ran on the revision's files in the ``make signoff`` of
``3bcb288`` and all pass.

=================== ======================================================
Check               Result
=================== ======================================================
``eco-views``       every view complete (lef, lib, SPEF, netlist, SDC, GDS)
``eco-scan-shift``  eight chains shift with no mismatch
``eco-reset-sim``   every reset case passes
``eco-metrics``     insertion 290.6 ps at SS; register skew 42.2 / 25.6 /
                    24.3 ps at SS / TT / FF; 57.37% utilization; SLVT 5.91%
``eco-regions``     worst region 66.1% (north-west gap); 70 hold cells in
                    the SRAM input budget
=================== ======================================================

The clock tree's worst slew at TT is 80.3 ps at ``g_store[2]``'s SRAM clock
pin, which the clock check prints as information against 60 ps, as for the
base.
