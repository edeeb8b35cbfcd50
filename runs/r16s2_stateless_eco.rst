.. ===========================================================================
.. r16s2_stateless_eco.rst : stateless revision signed off on R16
.. ===========================================================================

============================================
R16s2 Stateless Revision Signed Off on R16
============================================

1. Run
======

R16s2 repeats R16s with register names that the sign-off can pair. R16s
failed ``equiv`` and ``rtl`` because the patch widened each swap-queue slot
by its restore bit, so the patched RTL's synthesis numbered the queue bits
anew while the edit kept the base's names (``runs/r16s_stateless_eco.rst``).
The patch now keeps the 12-bit slots as the base has them and holds the four
restore flags in a register of their own, ``queue_restore[3:0]``, which
shifts with the slots. ``eco/rectify.py`` checks that the queue keeps its
width and names the four new flops ``u_swap.queue_restore[0..3]_reg``, as
the patched synthesis does. The ``[frozen]`` exceptions list them under that
name. The stateless bench passes 25 of 25 runs on the new patch (``make
eco-bench``).

The edit and the route ran with ``make eco-layout`` from commit ``fb702d3``
on R16's final database (``build/flow_r16``), the sign-off from the same
commit with the later report change of ``1315e89`` (paths through the added
cells' output nets in the patch timing reports, which had missed the four
flops on STA-0363). The picture is ``r16s2_routed.png``.

======================= =========== =========== ===========================
Stage                   Threads     Minutes     Result
======================= =========== =========== ===========================
patched synthesis       4           2           58,819 cells
edit and repair         4           8           80 added, 3 removed, none
                                                moved; setup +0.1 ps, hold
                                                -6.9 ps at global route
route, fill, views      12          103         0 violations, 27.8 GB peak
stream                  1           1           GDS merged
======================= =========== =========== ===========================

The edit is R16s's cell for cell apart from the four names: the same 80
cells, the same 222 touched nets, and the same route figures.

::

  equivalence ingress_dispatch             proved
  equivalence swap_sequencer               proved
    registers merged in the base: sw_rd_addr[0] = pair_wr_addr[0]
  u_swap/queue_restore\[0\]_reg        clock u_swap/_3279_                scan into u_swap/queue\[8\]_reg

2. Route
========

The route removes every signal net's wires and reroutes from the guides, as
in R16s. Its own extraction reads the following slack (ps).

=============== ========= ========= ========= =========
Database        Setup SS  Hold SS   Setup FF  Hold FF
=============== ========= ========= ========= =========
R16 base        +13.1     +27.4     +258.7    +7.4
R16s2 revision  +15.1     +27.7     +258.1    +8.0
=============== ========= ========= ========= =========

3. Sign-off
===========

``signoff run signoff/lzs_decomp_eco.toml --record`` on the revision's
database ends SIGNOFF PASS with 29 checks passed and five not applicable
(antenna, rebuilt, levels, faults, record). It took 14 minutes. The
machine's used memory peaked at 33.9 GB while the sign-off, ``make
eco-views`` and another run's global route were running together.

::

  PASS  equiv        6 of 6 items passed, 138 s
  PASS  frozen       7 of 7 items passed, 291 s
        note: clock_tree: frozen.except allows 5 changes
        note: placement: frozen.except allows 3 changes
  PASS  rtl          7 of 7 items passed, 818 s
        note: not a full proof: 4 of 37232 compare points rest on 20000 random cycles (u_swap.queue[14], u_swap.queue[26], u_swap.queue[2] and 1 more)
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF PASS lzs_decomp_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The four queue bits that rest on random cycles are the same four as in R16's
own ``rtl`` check. The slack by mode and corner is as follows (ps).

====== ========= ========= ========= ========= ========= =========
Mode   Setup SS  Setup TT  Setup FF  Hold SS   Hold TT   Hold FF
====== ========= ========= ========= ========= ========= =========
func   +15.1     +180.1    +252.7    +27.7     +15.4     +8.0
shift  +120.1    +214.0    +259.6    +27.7     +15.4     +8.0
====== ========= ========= ========= ========= ========= =========

Static IR drop is 1.35% on VSS and 1.31% on VDD, power 64.1 mW at TT, and
the run wrote the revision's rows of ``runs/signoff.csv``. The mutant check
passes with 28 of 30 caught. Its two survivors are the base's
extension-take term (``make proof-mutant18``) and the dispatcher's victim
term (``make proof-mutant20``), both proved output-equivalent.

4. Own Checks
=============

The own checks ran on the revision's files and all pass.

=================== ======================================================
Check               Result
=================== ======================================================
``eco-views``       every view complete (lib, SPEF, netlist, SDC, GDS)
``eco-scan-shift``  eight chains shift with no mismatch
``eco-reset-sim``   six reset cases pass
``eco-metrics``     insertion 287.8 ps at SS; register skew 41.1 / 26.0 /
                    22.9 ps at SS / TT / FF; 57.48% utilization; SLVT 5.96%
``eco-regions``     worst region 65.9% (north-west gap); 19 hold cells in
                    the SRAM input budget
=================== ======================================================

The clock tree's worst slew at TT is 82.9 ps at ``g_store[1]``'s SRAM clock
pin, which the clock check prints as information against 60 ps, as for the
base.
