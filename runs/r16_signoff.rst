.. ===========================================================================
.. r16_signoff.rst : sector tree routed, enable hold in both modes
.. ===========================================================================

==============================================
R16 Sector Tree Routed, Enable Hold as Shifted
==============================================

1. Run
======

R16 runs the committed flow from the tree stage on R14's placement
(``place.odb`` and its parents copied into ``build/flow_r16``, ``make
FLOW_BUILD=build/flow_r16`` with ``-o`` on every copied file). The tree and
global-route stages are R15's, from a checkout at commit ``e20de1c``, and
gave the same figures as R15 to the tenth of a ps. Detailed route, the ECO
stage, the threshold swaps, the final stage and the stream followed from
checkouts at ``b88e097`` and ``24a6e28``, whose flow scripts differ from
``e20de1c`` only in the thread counts of the two routes. Detailed route
shared the machine with a CI run.

=================== ========= ========= ===============================
Stage               Threads   Minutes   Result
=================== ========= ========= ===============================
tree and repair     8         9.5       setup +17.6 ps, hold +9.5 ps
global route        8         42        0 overflow, setup +2.1 ps, hold
                                        -6.9 ps (2 endpoints)
detailed route      12        115       0 violations, 27.2 GB peak
ECO stage           14        93        setup +13.1 ps, hold +7.4 ps,
                                        16 cells changed, 0 route
                                        violations (reroute 86 minutes)
threshold swaps     8         1         no cell under its margin
=================== ========= ========= ===============================

2. Cause
========

R14's sign-off missed hold in the shift mode by 35.0 ps at FF on 485
endpoints, every one ``scan_en`` into a register that the tree reached late:

::

  fail hold/shift/FF: -0.03497 ns (at least 0), scan_en to g_engine[2].u_engine/in_slots[259]_reg/SE; 485 of 41611 endpoints miss

In the shift mode ``scan_en`` has a second input delay, on ``pclk``, and the
two clocks are timed together, so the enable's earliest arrival starts from
``pclk``'s reference register, about 80 ps ahead of ``clk``'s at FF. The
functional constraints leave hold between the clocks out, so no stage after
the tree stage (the only one that reads the shift constraints) saw these
paths, and the global-route balance then delayed the latest registers
further.

3. Change
=========

``time_enable_as_shift`` (``flow/setup.tcl``, commit ``e20de1c``) moves the
enable's minimum input delay on ``clk`` by the difference of the two
reference registers' early arrivals, in the global-route and ECO stages
after the tree is balanced, so that their hold repair covers the shift
mode's check. On R14's routed database it reads -34.9 ps at FF at the same
endpoint with 475 endpoints, against the sign-off's -35.0 ps and 485. The
tree is R15's, built by the committed flow.

4. Clock
========

``scripts/check_clock.tcl`` on the routed database with its own extraction
(before the ECO stage) reads the following register latencies of ``clk``
(ps), within both limits at every corner:

::

  corner    mean      min      max     skew
  SS       270.2    246.1    287.8     41.7
  TT       211.5    196.6    222.8     26.2
  FF       180.3    168.5    191.3     22.9

5. Sign-off
===========

The whole ``signoff run --record`` on R16's final database, from a checkout
at commit ``2504d80``, ends SIGNOFF PASS with 28 checks passed in both modes
(17.9 minutes). A first run from commit ``24a6e28`` failed only because the
two shift-mode hold rows of ``signoff/pending`` had nothing left under them,
and commit ``2504d80`` removed them with the skew row.

::

  PASS  slack        42 of 42 items passed, 316 s
  SIGNOFF PASS lzs_decomp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst slack by mode and corner is given in the following table (ps).

====== ======== ======== ======== ======== ======== ========
Mode   Setup SS Hold SS  Setup TT Hold TT  Setup FF Hold FF
====== ======== ======== ======== ======== ======== ========
func   +13.1    +27.4    +180.7   +15.4    +253.4   +7.4
shift  +120.3   +27.4    +213.9   +15.4    +259.4   +7.4
====== ======== ======== ======== ======== ======== ========

6. Results
==========

The following table compares R16 with R14, both on their final databases.

=============================== ================= =================
Figure                          R14               R16
=============================== ================= =================
setup SS, func                  +9.1 ps           +13.1 ps
hold FF, func                   +7.4 ps           +7.4 ps
hold FF / TT, shift             -35.0 / -4.5 ps   +7.4 / +15.4 ps
clock insertion SS              319.2 ps          288.3 ps
register skew SS / TT / FF      101.4 / 89.1 /    41.8 / 26.8 /
                                83.3 ps           23.0 ps
worst region density            66.2% (north-west 65.8% (north-west
                                gap)              gap)
placed cells (sign-off)         63,220            62,668
wire length                     750,058 um        729,449 um
power, workload at TT           64.4 mW           64.4 mW
IR drop, worst rail             1.36%             1.36%
scan shift, reset simulation    pass, pass        pass, pass
sign-off verdict                FAIL (shift hold) PASS
=============================== ================= =================

The clock figures are ``scripts/check_clock.tcl`` on the final database
with the ECO stage's extraction (``make metrics``), the regions
``scripts/check_regions.tcl`` (``make regions``), scan shift ``make
scan-shift`` on the final netlist, and the reset simulation ``make
reset-sim`` on the RTL (it had no netlist run then), all of which pass. The clock tree's worst slew, 82.8 ps at an SRAM clock pin
at SS, is over the 60 ps bar that the clock check prints for information.

7. Not checked
==============

``make signoff`` has not run as one command: R16's stages ran one make
target at a time on a copy of R14's placement, and its checks ran beside
the sign-off. The hand-off views (``make views``, 11.6 minutes at 2
threads) were written after the sign-off and pass their completeness
checks. ``make metrics`` on the views' parasitics gives the same clock
figures as on the ECO stage's extraction.
