.. ===========================================================================
.. r19_mended_rtl.rst : base revision of the mended RTL, from empty
.. ===========================================================================

=======================================
R19 Base Revision of the Mended RTL
=======================================

1. Run
======

R19 is the RTL of commit ``f086c2c`` laid out by ``make gds`` from an empty
build folder with R18's flow, unchanged: synthesis, floorplan, scan, power
grid and placement at 8 threads, the spare stage, the tree stage and global
route at 8, the detailed route at its fixed 12. The RTL differs from R18's in
three mends. The port handshakes and ``apb_irq`` are ANDed with the reset
synchronizers' outputs (five AND gates at the top, and three more on
``in_valid``, ``out_ready`` and ``apb_psel``), the dispatcher counts a bad
EOP beat dropped at the head of its queue, and each bit parser counts length
nibbles in 32 bits instead of 16. The stateless patch was regenerated for
the same edit on this RTL.

A new run was taken rather than an edit of R18's routed database with its
spare cells, because that database was not on the machine and each parser
needs 16 more flops and the adder and zero test that go with them, more than
the spare groups near the parsers hold.

2. Stages
=========

The stages are compared with R18 in the following table.

=================== ========= ===================== =====================
Stage               Threads   R18                   R19
=================== ========= ===================== =====================
synthesis through   8         20 min                18 min
placement
placement slack     8         -2.1 ps               +0.4 ps
spare stage         8         1.9 min, 1,386 cells  1.1 min, 1,386 cells
                              (58,093 core cells)   (58,472 core cells)
tree and repair     8         setup +13.2 ps, hold  setup +12.2 ps, hold
                              +6.6 ps; 2,057 gate   +8.9 ps; 2,060 gate
                              copies                copies, 725 hold
                                                    buffers
global route        8         0 overflow, setup     0 overflow, setup
                              +11.8 ps, hold        +18.8 ps, hold
                              -23.3 ps              -11.1 ps (3 context
                                                    bank inputs)
spare stage through 8         74 min (from the      44 min
global route                  build dates)
detailed route      12        287 min, 0            115 min, 0 violations
                              violations after 44   after 30 passes,
                              passes, other work    27.7 GB peak
                              beside it
ECO stage           14        142 min (reroute      63 min (reroute 56,
                              136.5, kept), setup   kept), setup +10.1
                              -23.3 ps, hold +8.1   ps, hold +6.9 ps, 32
                              ps, 21 cells changed, cells changed, 30.8
                              30.7 GB peak          GB peak
threshold swaps     8         8 min, 35 cells,      1 min, 0 cells,
                              setup +9.5 ps         setup +10.1 ps
final stage, GDS    8         1.5 min               3 min
=================== ========= ===================== =====================

``make gds`` took 4 h 9 min from the empty build folder to the GDS.

The global router's final report, with 878,481 um of wire:

::

  M2   474031  241458  50.94%  0 / 0 / 0
  M3   724618  345377  47.66%  0 / 0 / 0
  M4   599263  201295  33.59%  0 / 0 / 0
  M5   725579  183348  25.27%  0 / 0 / 0
  M6   688705  237831  34.53%  0 / 0 / 0
  M7   712711   64377   9.03%  0 / 0 / 0

The three hold misses at FF are context bank 3 inputs from the swap
sequencer's store words (``u_swap/store_word[24]_reg`` to
``g_store[3].u_store/u_ram``), the kind of miss that R18's ECO stage
repaired. The congestion map from ``grt.odb`` (``make congestion``):

.. image:: r19_congestion.png

3. Detailed route
==================

The detailed route ran with little else on the machine (a CI run of 26
minutes and short simulations beside its first passes). Its violation
counts after each pass read::

  47081 13718 11811 1931 657 396 326 294 182 161 97 70 70 25 1 1 1 1 1 1 1
  1 1 1 1 1 1 1 1 0

The first three passes took 15.0, 19.7 and 14.3 minutes. The router's last
line reads 1 h 55 min elapsed and 27.7 GB peak, with 0 antenna violations.
R18's 287 minutes were measured with CI and test routes beside it, so its
minutes are not a measure of the flow alone.

The marker report after pass 10 was read. 94 of its 97 markers lie at x =
80 to 100 um and y = 0 to 40 um, the spot of engine 2's bit parser where
R18's last markers were, and 63 of the nets that they name belong to that
parser and 13 are ``VSS``. By type they are 37 end-of-line keep-outs, 22
metal spacings, 22 shorts and 10 end-of-line spacings, 49 of them on M2.
The spot is therefore the same with the mended RTL. The last marker stood
for 15 passes, about 12 minutes.

4. ECO stage
============

The routed extraction gave setup -0.2 ps at SS (one endpoint) and hold
+3.4 ps at FF, against R18's -38.7 ps and +3.6 ps, so the 50 ps that R18
lost from global route to the routed extraction was 19 ps here. The repair
changed 32 cells on 69 nets, and the reroute, which keeps every wire off the
changed nets and the router's worker boundaries (``FLOW_ECO_ROUTE=kept``),
rerouted 3,952 signal and 282 clock nets and kept 60,201. It ended with 0
violations after 22 passes in 56 minutes, in one start. Its counts read::

  21484 2280 1472 236 110 99 31 22 14 14 3 3 1 1 1 1 1 1 1 1 1 0

The stage's own figures on its extraction read (ps):

=================== ========== ========== ========== ==========
Point               Setup SS   Hold SS    Setup FF   Hold FF
=================== ========== ========== ========== ==========
routed, before ECO  -0.2       +19.0      +237.7     +3.4
after ECO           +10.1      +26.9      +238.1     +6.9
=================== ========== ========== ========== ==========

The threshold swap stage found no path to swap.

5. Views, own checks and sign-off
=================================

``make views`` (7.6 minutes) and the own checks (9.7 minutes) ran on the
final database. Every own check passes:

=============================== ======================== ==============
Check                           R19                      R18
=============================== ======================== ==============
scan shift, 8 chains            pass                     pass
reset simulation, RTL           pass (rule from the      pass (third
                                fall)                    edge)
reset simulation, netlist       pass on ``6_final.v``    not run
utilization, spares counted     58.64%                   58.30%
SLVT share                      5.66% of 64,169 cells    5.83%
insertion at SS                 299.2 ps                 289.6 ps
register skew SS / TT / FF      47.6 / 30.2 / 23.8 ps    36.9 / 23.6 /
                                                         22.1 ps
SRAM clock-pin slew at TT       84.8 ps                  83.1 ps
worst region                    67.2% (north-west gap)   67.1%
hold cells at SRAM inputs       22                       73
=============================== ======================== ==============

``signoff run signoff/lzs_decomp.toml`` (13 minutes, 15.0 GB) ended SIGNOFF
FAIL. Every check of the ``func`` mode passes: setup +10.1 ps at SS,
hold +6.9 ps at FF, the new gated outputs +138.8 ps at SS
(``u_core_reset/second_stage_reg`` to ``in_credit_valid``), gatesim 24 of
24, LVS, DRC, IR 1.36%, 64.5 mW. The ``shift`` mode fails its slack
check::

  fail output_setup/shift/SS: -3.2379 ns (at least 0), rst_n to in_credit_valid;
       5 of 125 endpoints miss
  fail setup/shift/SS: -0.45397 ns (at least 0), rst_n to
       u_ingress/packet_state[29]_reg/D; 290 of 41810 endpoints miss

In ``scan_mode`` each ``reset_sync`` passes its reset port straight through,
so the new gates put ``rst_n`` and ``presetn`` on combinational paths to the
handshake outputs and, through the ``in_valid``, ``out_ready`` and
``apb_psel`` gates, into the units. The shift constraints bound every path
of a reset port by the 1 ns ``set_max_delay`` of an asynchronous input,
which no path that ends at an output with the 3 ns shift budget can meet.
In ``func`` the gates read the synchronizer's flop, and no such path exists.
The record check also fails, because the design's figures moved
(``runs/signoff.csv`` holds R18's).

A trial that narrowed each reset port's bound in ``constraints/shift.sdc``
to the synchronizers and the first tree flops passed the slack check, but
the sign-off then failed its constrained and sdc checks: a port with its
hold cut must be bounded by ``set_max_delay`` on all its paths, and a port
timed against the test clock must take the 3 ns shift input budget. The
trial was not kept. The fault is in the RTL's test-mode structure. The
mend in view is for the gates to read the synchronizer's second flop,
which the bypass does not touch, rather than its bypassed output, so that
no reset port reaches them combinationally in either mode. That change
needs a new layout.

.. image:: r19_routed.png

6. Not done
===========

The stateless revision on R19 has not run, and R19 is not signed off.
