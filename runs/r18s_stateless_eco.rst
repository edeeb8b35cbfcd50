.. ===========================================================================
.. r18s_stateless_eco.rst : stateless revision signed off on R18
.. ===========================================================================

============================================
R18s Stateless Revision Signed Off on R18
============================================

1. Run
======

R18s is the stateless revision's edit of R18, the base with spare cells
(``runs/r18_spares.rst``). The patch, the edit script and the sign-off
configuration are R17s's, unchanged, and the frozen exceptions are the five
that R18 matched (commit ``4f771d7``). The edit ran inside ``make signoff``
at commit ``738514f`` on R18's final database. The route, finish and stream
stages ran by ``make eco-layout`` at commit ``4bae623``, with the route
stage's new reroute that keeps every wire but those of the edit's nets and
of the nets with a pin on a worker boundary. The picture is
``r18s_routed.png``.

======================= =========== =========== ===========================
Stage                   Threads     Minutes     Result
======================= =========== =========== ===========================
patched synthesis       4           2           as R17s's patch
edit and repair         4           6.6         81 added (78 and 3 repair
                                                buffers), 4 removed, none
                                                moved, 4 flops, 222 nets
                                                touched; setup +11.8 ps,
                                                hold -21.9 ps at FF at
                                                global route
route stage             12          101.9       0 markers after 9 passes
finish, no reroute      12          1.6         0 markers; setup +8.8 ps
                                                SS, hold +7.3 ps FF
stream                  1           4           GDS merged
======================= =========== =========== ===========================

The four new flops are ``u_swap/queue_restore[0..3]_reg``, on the clock
leaves ``u_swap/_3279_`` to ``_3282_`` and scan chains into
``u_swap/queue[8]``, ``[20]``, ``[32]`` and ``[44]_reg``, as in R17s. The
edit used no spare cell: it places new cells, and the spares are kept for a
change in metal only.

2. Route
========

The route stage (``eco/route.tcl``) found the 222 nets that the edit had
left without wires, removed the wires of 3,886 signal and 272 clock nets
with a pin on a worker boundary of the router's first three passes, and kept
the wires of the other 59,860 nets. It routed in one start with no
DRT-1231:

::

  eco: 222 nets of the edit to route, wires of 3886 signal and 272 clock nets on worker boundaries removed, 59860 nets kept

The violation counts after each pass read::

  21640 1931 1149 168 77 56 54 54 0

The passes took 20.7, 19.5, 8.6, 6.8, 3.2, 10.2, 7.0, 6.4 and 12.5 minutes
after 5 minutes of pin access, 28.7 GB peak. The finish stage read no marker,
so its local reroute did not run, filled (229,911 fillers, 229,608 of them as
in the base), extracted and timed. R17s's route stage had taken 107 minutes
and left 2 markers, which three starts of the local reroute cleared in 76
minutes more; R18s's took 102 minutes and left none.

The first two passes took 40 minutes of the 102, as in R18's ECO stage,
because the router's first three passes sweep the whole die whatever wires
are kept.

3. Sign-off
===========

``make signoff SIGNOFF_ARGS=--record`` at commit ``4c73f32`` found every stage of both revisions
up to date by content, passed all thirteen steps, and wrote the rows of
both configurations into ``runs/signoff.csv``. The base's run ended SIGNOFF
PASS with 28 checks passed (22.4 minutes, 15.0 GB), the revision's with 29
(25.4 minutes, 16.4 GB):

::

  PASS  frozen       7 of 7 items passed
  PASS  gatesim      24 of 24 items passed
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS lzs_decomp_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The slack by mode and corner is as follows (ps).

====== ========= ========= ========= ========= ========= =========
Mode   Setup SS  Setup TT  Setup FF  Hold SS   Hold TT   Hold FF
====== ========= ========= ========= ========= ========= =========
func   +8.8      +170.1    +246.9    +24.7     +15.2     +7.3
shift  +111.4    +203.6    +251.7    +24.7     +15.2     +7.3
====== ========= ========= ========= ========= ========= =========

Every frozen item shows 0 changes beyond the five listed exceptions (ports,
pins, pin order, outline, clock tree, placement). Static IR drop is 1.35% on
``VSS`` and 1.13% on ``VDD``, power 64.10 mW at TT, 63,908 cells placed,
81 cells added or moved against 300, four registers added. The mutant check
passes with 28 of 30 caught, as for R17s.

The figures against R17s:

=========================== ============ ============
Figure                      R17s         R18s
=========================== ============ ============
setup SS, ``func``          +6.5 ps      +8.8 ps
hold FF                     +7.0 ps      +7.3 ps
cells added, removed        81, 4        81, 4
route                       107 min, 2   102 min, 0
                            markers      markers
local reroute               3 starts,    not needed
                            76 min
power at TT                 64.07 mW     64.10 mW
IR drop, ``VSS``            1.35%        1.35%
=========================== ============ ============

Setup at SS moved with the base (R18 +9.5 ps against R17's +11.1 ps). The
finish stage's worst path ends at an address input of engine 2's even
history bank (``u_hist_even/u_ram/raddr_in[6]``), 0.7 ps below the base's
worst.

``make signoff SIGNOFF_ARGS=--release`` at commit ``3e95b3f`` then found
every stage up to date again, passed all thirteen steps in 70 minutes, and
both runs ended SIGNOFF PASS with the locked limits and the record
compared, at the same figures:

::

  SIGNOFF PASS lzs_decomp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS lzs_decomp_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

4. Own Checks
=============

The own checks ran on the revision's files in the same ``make signoff`` and
all pass.

=================== ======================================================
Check               Result
=================== ======================================================
``eco-views``       every view complete (lef, lib, SPEF, netlist, SDC, GDS),
                    17.8 minutes, run by ``make eco-views`` before the
                    ``make signoff``
``eco-scan-shift``  eight chains shift with no mismatch
``eco-reset-sim``   every reset case passes
``eco-metrics``     insertion 289.4 ps at SS; register skew 36.7 / 23.5 /
                    22.1 ps at SS / TT / FF; 58.34% utilization with
                    spares; SLVT 5.82%
``eco-regions``     worst region 67.2% (north-west gap); 73 hold cells in
                    the SRAM input budget
``pin-order-check`` ``doc/pin_order.rst`` matches the final database
=================== ======================================================

The clock tree's worst slew at TT is 83.1 ps at ``g_store[1]``'s SRAM clock
pin, within the 100 ps bar for SRAM clock pins, as for the base.

5. Trial of the router's incremental mode
=========================================

The router's single-step interface was tried once on R18s's ``edit.odb``
outside the flow, at 12 threads, with the 222 nets of the edit unrouted and
every other wire kept (the boundary nets' wires too). The sequence was as
follows, the first step in ripup mode 3, which routes only nets without
wires, and the later ones in mode 0, which works only around markers:

::

  detailed_route -single_step_dr -output_drc drc.rpt -verbose 1
  drt::detailed_route_step_drt 7  0 3 8  0 8 0.95  3 1
  drt::detailed_route_step_drt 7 -2 8 8 32 8 0.975 0 1
  ...
  drt::step_end

Pin access took 6.6 minutes. The first step then covered half the die in
10.8 minutes at 25 GB, the rate of the route stage's first pass (20.7
minutes for the whole die), and stopped on a kept wire:

::

  [ERROR DRT-1231] Pin u_ingress/queue_slots\[113\]_reg/D does not have access point

This is the pin where R17s's local reroute had stopped first. On a small
test design the same mode left every untouched wire in place, while each
step in mode 0 rewired a few neighbours. The mode saves no time on this
block, since every worker of the die is still built, so it was not taken
into the flow.
