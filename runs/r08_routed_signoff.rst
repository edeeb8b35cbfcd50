.. ===========================================================================
.. r08_routed_signoff.rst : routed R07 database through the whole sign-off
.. ===========================================================================

==============================================
R08 Routed First Pass and Whole Sign-off
==============================================

1. Run
======

The detailed route of R07 (frozen RTL ``a097e17``, flow ``f00fe46``) ran to
its last round. Fill, the final database and the GDS were then made with
``make final gds`` at commit ``f7c5a0e``, and the whole sign-off,
``signoff run signoff/lzs_decomp.toml`` in ``func`` and ``shift``, read the
result. The first sign-off run (with ``--record``) wrote
``runs/signoff.csv``; a second one, with the misses listed in
``signoff/pending``, ended ``SIGNOFF OPEN`` after 18 minutes with 10 jobs::

   SIGNOFF OPEN lzs_decomp (not signed off): 25 passed; open: routing, slack,
   clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The routed layout is shown below (supply nets hidden).

.. image:: r08_routed.png

2. Detailed route and fill
==========================

The router's violations at the end of each round fell as follows, and one
stayed from round 33 to round 64::

   45919 13155 11756 1805 933 699 617 500 308 209 122 79 59 40 38 29 27 28
   22 22 22 9 9 9 9 9 9 7 7 5 5 5 1 ...
   [INFO DRT-0267] cpu time = 15:51:20, elapsed time = 02:57:42,
                   memory = 22082.54 (MB), peak = 26330.34 (MB)

The one left is an M4 spacing short at a pin of a history bank::

   violation type: Metal Spacing
     srcs: net:st_rdata\[0\] inst:g_engine[1].u_engine/u_hist_even/u_ram
     bbox = (76.8580, 60.7200) - (76.9310, 60.7680) on Layer M4

The fill stage first stopped on the SLVT cells, since the filler placer
matches each gap to its neighbours' implant::

   [ERROR DPL-0050] No fillers found for SLVTN.

With the fillers of every flavour it placed 222,400 filler cells. The routed
wire length is 680,316 um (sign-off figure), against 792,646 um of global
routes in R07.

3. Sign-off checks
==================

The checks that failed, with the command's own lines, are listed in the
following table. Each stands as a row in ``signoff/pending``.

=========== ======================= ============================================
Check       Item                    Sign-off line
=========== ======================= ============================================
routing     rules/Metal_Spacing/M4  1 in violations.txt: inst:g_engine[1].
                                    u_engine/u_hist_even/u_ram and st_rdata[0]
                                    at 76.894 60.744 um
slack       setup/func/SS           -0.053848 ns, g_engine[2].u_engine/
                                    done_pulse_reg/QN to u_ingress/
                                    packet_state[42]_reg/D; 177 of 26672
                                    endpoints miss, by 2.566 ns in all
slack       hold/func/TT, shift/TT  -0.00658 ns, in_ctx[2] to u_ingress/
                                    ev_overflow_reg/D; 3 endpoints
slack       hold/func/FF, shift/FF  -0.034153 ns, in_ctx[2] to u_ingress/
                                    ev_overflow_reg/D; 26 endpoints, 0.2346 ns
                                    in all
clocks      port_skew/func/SS/clk   0.14473 ns (at most 0.05555), u_ingress/
                                    in_credit_valid_reg/CLK at 0.4858, mean
                                    0.3411; 200 of 372 port registers over
clocks      port_skew/func/TT, FF   0.1348 ns and 0.1284 ns, same register
clocks      slew/func/TT, shift/TT  223.07 ps (at most 60), g_engine[0].
                                    u_engine/pend_data[53]_reg/CLK; 584 of
                                    11658 pins over
electrical  slew/func and shift     703 pins over at SS (worst u_swap/_4315_/B2
                                    0.527 ns, at most 0.32), 223 at TT, 187 at
                                    FF
electrical  port_buffers            25 ports meet logic with no buffer or pad
                                    between: apb_paddr[10], apb_paddr[11], ...
=========== ======================= ============================================

Every other check passed: lock, size, placement, structure, design, equiv,
crossings, bench, grid, coverage, parasitics, corners, lvs, power, macros,
exceptions, constrained, sdc, gatesim, rtl, drc, ir, mutants, goals and
record. Some of their figures are listed in the following table.

====================== ==================================================
Figure                 Value
====================== ==================================================
power, TT, workload    60.52 mW (SRAMs at their abstract-model estimates)
static IR drop         1.367% on VSS, 0.867% on VDD (limit 3%)
DRC deck               258 rules on 66 of 330 windows, no judged marker
LVS                    0 shorts, 0 of 68,355 nets open, no device extraction
gate-level simulation  22 of 22 runs
mutants                28 of 30, 19 of 20 (same survivors as before)
====================== ==================================================

4. Worst paths
==============

The worst path of each mode, corner and kind is listed in the following table
(sign-off timing, extracted parasitics). Shift-mode setup is timed at the
10 ns test clock.

====== ====== ======== ========== ===========================================
Mode   Corner Kind     Slack ns   Path
====== ====== ======== ========== ===========================================
func   SS     setup    -0.0538    g_engine[2].u_engine/done_pulse_reg to
                                  u_ingress/packet_state[42]_reg
func   SS     hold     +0.0133    u_ingress/queue_slots[2305]_reg to
                                  u_ingress/queue_slots[2021]_reg
func   TT     setup    +0.1202    in_ctx[1] to u_ingress/asg_valid[2]_reg
func   TT     hold     -0.0066    in_ctx[2] to u_ingress/ev_overflow_reg
func   FF     setup    +0.1939    in_ctx[1] to u_ingress/asg_valid[2]_reg
func   FF     hold     -0.0342    in_ctx[2] to u_ingress/ev_overflow_reg
shift  SS     setup    +0.0808    rst_n to regs_pclk_core_rst_n_reg
shift  SS     hold     +0.0133    u_ingress/queue_slots[2305]_reg to
                                  u_ingress/queue_slots[2021]_reg
shift  TT     setup    +0.1864    rst_n to regs_pclk_core_rst_n_reg
shift  TT     hold     -0.0066    in_ctx[2] to u_ingress/ev_overflow_reg
shift  FF     setup    +0.2458    rst_n to core_rst_common_n_reg
shift  FF     hold     -0.0342    in_ctx[2] to u_ingress/ev_overflow_reg
====== ====== ======== ========== ===========================================

Routed setup at SS is 17 ps better than the global-route estimate of R07
(-37.0 ps there, on a different set of endpoints), and hold at FF 23 ps
better. The setup misses end in the dispatcher, whose registers are the
latest leaves of the tree. The hold misses start at the ingress ports, whose
registers sit 145 ps after the mean arrival that the port budgets count from.

5. Congestion
=============

The map below is the global router's, made by ``make congestion``
(``flow/congestion.tcl``) from the R07 global-route database with the
adjustments of the global-route stage, and reduced to 800 pixels and 128
colours for the record. The SRAMs show as full because their obstructions cover M1 to M4.
The hot areas are the channel between the two middle context banks and the
south band below it. The global route had no overflow.

.. image:: r08_congestion.png

6. Own checks
=============

The project's own checks read ``6_final.odb``, the final netlist and the
SPEF of ``make views``. Their results are listed in the following table.

=============================== ================= ===================== ======
Check                           Limit             Measured              Result
=============================== ================= ===================== ======
utilization, 52% definition     70%               59.40%                pass
SLVT share of cells             28%               0.86% (575 of 66,744) pass
insertion at SS (latest flop)   350 ps            485.8 ps              FAIL
skew at SS / TT / FF            80 ps             206.7 / 185.6 /       FAIL
                                                  173.1 ps
worst clock-tree slew, SS       60 ps at TT       252.0 ps at a leaf    info
                                                  buffer's input
worst region density            70%               80.7% (north-west     FAIL
                                                  gap)
hold cells at SRAM inputs       2 per input       539 (0.24 per input)  pass
scan shift, 8 chains            no mismatch       0                     pass
four-state reset simulation     no X output       none                  pass
=============================== ================= ===================== ======

7. Causes and next steps
========================

- Clock tree. Insertion and skew, port skew, clock slew, the ingress hold
  misses and most of the setup misses have one cause: the tree reaches the
  dispatcher last and slowly. The upper tree is not buffered along its wires
  (252 ps at a leaf buffer's input), and the leaf nets carry up to 20 sinks,
  which the 60 ps clock-pin slew limit at TT does not allow. The tree must be
  rebuilt with buffers along the trunk, smaller leaf clusters and the port
  registers at the mean arrival.
- Data slew. Global route repaired 143 slew violations, and the setup and
  hold repair after it added buffers without a later slew repair. Routed
  parasitics then put 703 pins over 320 ps. A repair on extracted parasitics
  after routing is needed, as a scripted ECO stage.
- Port buffers. The flow has no port-buffering step. The ports that pass
  have a buffer only because synthesis or repair put one there.
- The M4 short at the history bank pin can be cleared by rerouting that net
  in the ECO stage.
- The north-west gap at 80.7% holds the dispatcher and most hold buffers.

8. Not checked
==============

``make signoff`` was not run as one command: its steps (``make final gds``,
``make views``, the own checks and the sign-off command) were run one by one
on the database that R07 had routed. The DRC deck ran on 66 of 330 windows, as the command chooses by default.
The congestion picture comes from a second global route of the R07 database,
not from the router's grid of the run itself. The hand-off views were written
(``make views``) but are not compared with anything.
