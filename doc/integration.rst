.. ===========================================================================
.. integration.rst : notes for chip integration
.. ===========================================================================

=============================
lzs_decomp Integration Notes
=============================

1. Block
========

``lzs_decomp`` is delivered as one hard block, placed once per chip. Its core
is about 197 x 131 um (an estimate until the trial placement fixes the
outline), with ingress pins on the west edge, egress pins on the east edge,
and the APB, interrupt, scan, clock and reset pins on the south edge. Signals
and clocks use M1 to M7. M8 and M9 carry the block's power grid, and its
supply pins are on M9. The ports, registers and transfer rules are specified
in the *lzs_decomp Interface Specification*, and the design in the
*lzs_decomp Block Specification*.

2. Credits and the Upstream
===========================

2.1 Counters and reset
----------------------

The upstream keeps one credit counter for each of the 16 contexts. Its
counters must be reset by ``rst_n`` to ``CTX_CREDITS`` (3, readable in
``CONFIG[7:4]``). The block sends no credits after reset. It only returns the
credit of each beat that has left its context's slot, one per cycle, on
``in_credit_valid`` with ``in_credit_ctx``. The upstream may send a beat of a
context only while that context's counter is above zero.

The counters and the block's slots must be reset together. If the upstream can
be reset without the block, it must keep its counters through that reset, or
assert ``rst_n`` as well. Otherwise beats sent against refilled counters find
their slots still full, and the block drops them and counts them in
``CNT_OVERFLOW``. A core reset of the block alone loses any beat in flight,
and the upstream then restarts with ``CTX_CREDITS`` credits per context.

``in_ready`` is low only while the core is in reset and for up to 5 cycles
after ``rst_n`` rises. The upstream must respect it, but credits, not
``in_ready``, pace the traffic.

2.2 Response budget
-------------------

The upstream should answer a credit within 14 ``clk`` cycles, measured from
``in_credit_valid`` to the beat at ``in_valid``. The credit loop of a context
is then 16 cycles, and three credits deliver one beat per 5.3 cycles, while an
engine consumes one beat per 7.1 cycles. A slower upstream costs throughput
only once its response passes about 20 cycles. The estimated rate of the
sustained workload (back-to-back 576-byte all-literal packets, each from a
different context) is listed against the response time in the following
table.

============== ========== ================ ==================
Response       Loop       Cycles per beat  Tokens per cycle
============== ========== ================ ==================
14             16         5.3              3.20
20             22         7.3              3.20
21             23         7.7              3.18
22             24         8.0              3.07
26             28         9.3              2.71
30             32         10.7             2.43
============== ========== ================ ==================

The block meets its target of 3.1 tokens per cycle up to a response of 21
cycles. Beyond 20 cycles, each further cycle adds about 25 cycles to every
packet.

3. Pins
=======

Pins are placed in the order of the interface specification's port table
(section 2), bits in ascending order. They run from south to north on the west
and east edges and from west to east on the south edge. The pins of each edge
are listed in the following table.

====== ===== ================================================================
Edge   Pins  Order
====== ===== ================================================================
west   82    ``in_valid``, ``in_ready``, ``in_data``, ``in_ctx``, ``in_sop``,
             ``in_eop``, ``in_bytes``, ``in_stateless``, ``in_credit_valid``,
             ``in_credit_ctx``
east   77    ``out_valid``, ``out_ready``, ``out_data``, ``out_ctx``,
             ``out_sop``, ``out_eop``, ``out_bytes``, ``out_error``
south  104   ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
             ``apb_pwdata``, ``apb_prdata``, ``apb_pready``, ``apb_pslverr``,
             ``apb_irq``, ``scan_mode``, ``scan_en``, ``scan_in``,
             ``scan_out``, ``clk``, ``rst_n``, ``pclk``, ``presetn``
====== ===== ================================================================

On the south edge the APB and scan pins lie west of the centre, and the clock
and reset pins at the centre, where the block's clock tree starts.
``in_stateless`` must be tied low for the base revision, which rejects any
packet that sets it.

The block is timed against the port budgets listed in the following table,
counted from the mean clock arrival at its registers. Each input is driven by
``BUFx4_ASAP7_75t_L``, and each output drives 10 fF.

====================== ======= ================ =================
Ports                  Mode    Input delay      Output delay
====================== ======= ================ =================
ingress, egress        func    0 to 500 ps      0 to 450 ps
APB, ``apb_irq``       func    0 to 2.5 ns      0 to 2.5 ns
all                    shift   0 to 3.0 ns      0 to 3.0 ns
====================== ======= ================ =================

The block's clock insertion delay is at most 350 ps at SS (target 300 ps), so
that buses to the packet buffer and the IPsec engine, whose trees run 330 to
350 ps, need no retiming.

4. Clocks and Resets
====================

``clk`` runs at 900 MHz and ``pclk`` at 200 MHz. They need no relation to each
other. ``rst_n`` and ``presetn`` are active low and may be asserted
asynchronously, and each is released inside the block through its own
synchronizers. The minimum lengths are listed in the following table, with
both clocks running.

=========== ============================================
Reset       Minimum low time
=========== ============================================
``rst_n``   16 ``clk`` cycles and 4 ``pclk`` cycles
``presetn`` 4 ``pclk`` cycles and 4 ``clk`` cycles
=========== ============================================

Each reset may be applied alone. A core reset clears every context and
history, and APB accesses to core registers complete with ``apb_pslverr``
while it lasts. An APB reset leaves the core decompressing. After ``rst_n``
rises, a beat may be sent in the first cycle that ``in_ready`` is high. An APB
access may start in the first ``pclk`` cycle after ``presetn`` rises.

5. Power
========

The block's static IR drop is held to 3% of the supply per rail, measured from
its own M9 pins. The drop of the chip's grid up to those pins adds to it and
must be budgeted by the chip.

The SRAMs are the kit's abstract models, and the power assumed for each in the
IR analysis is listed in the following table. Both figures are estimates on
abstract models. The block's sign-off adds them to the views' own clock-pin
power, which is about 2.4 mW per clock pin at 900 MHz while the clock runs, so
the 12 macros draw at most about 72 mW. Their clocks are gated per access, so
they draw less in use.

========================= ===== ============ ================
Macro                     Count Assumption   Role
========================= ===== ============ ================
``fakeram7_256x256``      4     3 mW each    context store
``fakeregfile_128x64``    8     1.5 mW each  engine histories
========================= ===== ============ ================

6. Scan
=======

The block has 8 scan chains. Chains 0 to 6 are clocked by ``clk`` and chain 7
by ``pclk``, and no chain mixes the two. ``scan_in[n]`` and ``scan_out[n]``
belong to chain n.

For shift, ``scan_mode`` and ``scan_en`` are 1 and both clocks run at up to
100 MHz from their ports. ``scan_en`` is timed against both clocks. Every clock
gate is open while ``scan_en`` is 1. In capture, ``scan_mode`` stays 1 and
``scan_en`` is 0. In functional use both are tied to 0.

Both stages of each reset synchronizer are left off the chains, because the
kit's asynchronous flop has no scan pins. In ``scan_mode`` the synchronizers
are bypassed, so ``rst_n`` and ``presetn`` drive the resets directly.

Every scan flop of the kit has only an inverted output, so the chains invert
at each flop. A bit shifted through a chain of odd length leaves it inverted.
The length of each chain is fixed at scan insertion and its order at the
clock-tree stage. Both are read from the hand-off netlist. The SRAMs have no test logic.

7. Hand-off Views
=================

The hand-off consists of the views listed in the following table, for the base
revision and for the stateless revision. The Makefile builds them from a clean
checkout, and none is kept in the repository.

=========== ==================================================================
View        Content
=========== ==================================================================
GDS         layout of the routed block
LEF         outline, pins and obstructions
Liberty     timing model of the ports at the slow, typical and fast corners
netlist     gate-level Verilog of the routed block, scan included
SPEF        parasitics of the routed block
SDC         constraints of the ``func`` and ``shift`` modes
=========== ==================================================================

The Liberty timing near the SRAMs rests on their typical-only views and is an
estimate. The pin order and the macro power assumptions are those of sections
3 and 5.
