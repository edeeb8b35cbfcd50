.. ===========================================================================
.. r16s_stateless_eco.rst : stateless revision edited into R16
.. ===========================================================================

================================================
R16s Stateless Revision Edited into the R16 Base
================================================

1. Run
======

R16s applies the stateless revision to R16's final database with ``make
eco-layout`` (``eco/rectify.py``, ``eco/layout.tcl``, ``eco/route.tcl``),
from checkouts at commits ``c0bdc4d`` (the edit) and ``09a23fa`` (the
route), and streams it with the rule of commit ``d1de6c5``. The picture is
``r16s_routed.png``. The patched RTL
comes from ``make eco-rtl``.

The edit keeps the base's synthesized logic and adds only what the change
needs, at base nets found by their function against the patched RTL. The
queue-head stateless flags of the 16 contexts stay and their 72 other
readers are tied, each context's clear term takes the flag, the reject
state is decoded on the 16 readers that need it, and the swap sequencer gets
``swap_restore`` with four restore flops. Each new flop sits on the gated
clock of the queue flop beside it and enters that flop's scan chain just
ahead of it, so the tree gets no new buffer. ``eco/rectify.py`` proves the
edited ``ingress_dispatch`` and ``swap_sequencer`` equal to the patched RTL
register by register (Yosys and ABC), and fails without the decode edit.

::

  equivalence ingress_dispatch             proved
  equivalence swap_sequencer               proved
  cells added                          80
  cells resized                         0
  cells moved                           0
  cells removed                         3
  registers added                       4
  registers removed                     1

2. Route
========

The first route kept the base's wires and stopped with DRT-1231 on a base
pin without an access point, as the base's ECO stage once did. The route
now removes every signal net's wires and reroutes from the guides, as that
stage does (60,918 signal nets and 171 clock nets).

The route took 106 minutes at 12 threads (102 of them in the router, 26.6
GB) and ended with no violation. The route stage's own extraction reads the
following slack (ps), against the base's final figures on the same corners.

=============== ========= ========= ========= =========
Database        Setup SS  Hold SS   Setup FF  Hold FF
=============== ========= ========= ========= =========
R16 base        +13.1     +27.4     +258.7    +7.4
R16s revision   +15.1     +27.7     +258.1    +8.0
=============== ========= ========= ========= =========

Of the 235,076 fill cells, 234,828 sit where the base had the same filler
and keep its name.

3. Sign-off
===========

``signoff run signoff/lzs_decomp_eco.toml --record`` on the revision's
database, from a checkout at commit ``d1de6c5``, passes every check that
had ended when this record was written but one: slack in both modes (42 of
42, shift-mode hold included), frozen, gate-level simulation (24 of 24),
power, IR, DRC, LVS, routing, mutants, coverage, bench (16 of 16) and the
SDC checks. The frozen check finds nothing changed in the clock tree or the
placement beyond the listed exceptions.

::

  PASS  frozen       7 of 7 items passed, 434 s
  FAIL  equiv        5 of 6 items passed, 1028 s
        fail registers: 56 of 11681 registers' next states differ from the synthesised netlist: u_swap.queue[0]_reg, u_swap.queue[10]_reg, ...
        note: 3 registers of the final netlist have no partner: u_swap.eco_queue_restore[0]_reg, ...

The equivalence check pairs registers by name with the patched RTL's own
synthesis. The patch widens each swap-queue slot by its restore bit, so
that synthesis numbers the queue bits above it anew, while the edit keeps
the base's names and calls the new flops ``eco_queue_restore``. The 56
registers are those of the queue. The own proof of ``eco/rectify.py``
pairs them by position and passes. The fix is to give the edited
registers the names that the patched synthesis gives them, which the
frozen exceptions then have to list, or to name the edited netlist as the
revision's synthesized netlist. Neither was done, so the revision is not
signed off.

The own checks on the revision's files pass: ``make eco-views`` (every view
complete), ``make eco-scan-shift``, ``make eco-reset-sim``, ``make
eco-regions`` (worst region 65.9%, the north-west gap) and ``make
eco-metrics`` (insertion 287.8 ps at SS, register skew 41.1 / 26.0 / 22.9
ps at SS / TT / FF, 11,432 clock registers).

The run ends SIGNOFF FAIL on ``equiv`` and ``rtl`` (27 passed) and wrote
the revision's rows of ``runs/signoff.csv`` (setup +15.1 ps, hold +8.0 ps,
64.1 mW, 80 cells added or moved, four registers added). The ``rtl`` check
also pairs by name, and reports 67 registers of the queue and 1,100 SRAM
inputs that differ from the RTL:

::

  FAIL  rtl          4 of 6 items passed, 1774 s
        fail registers: 67 of 11631 registers' next states differ from the RTL: u_swap.queue[0], u_swap.queue[10], ...
        fail macros: 1100 of 2236 macro inputs differ from the RTL: g_store[3].u_store.u_ram/ce_in, ..., g_engine[3].u_engine.u_hist_odd.u_ram/raddr_in[0] and 1095 more

The SRAM inputs are driven through the swap sequencer's queue, so they are
expected to follow from the unpaired queue registers, but that was not
shown: whether any of them differs for another reason is open until the
names match.
