.. ===========================================================================
.. integration.rst : notes for chip integration
.. ===========================================================================

=============================
lzs_decomp Integration Notes
=============================

1. Block
========

``lzs_decomp`` is delivered as one hard block, placed once per chip. It ships
in two revisions, the base revision and the stateless revision, with the same
ports and outline. The die is 219.456 x 146.880 um and the
core 215.136 x 142.560 um, both fixed at RTL freeze. Ingress pins are on the
west edge, egress pins on the east edge, and the APB, interrupt, scan, clock
and reset pins on the south edge. Signals and clocks use M1 to M7, and M8 and
M9 carry the block's power grid. The abstract obstructs every layer from M1 to
M9 over the whole die, so no chip wire may cross the block.

The ports, registers and transfer rules are specified in the *lzs_decomp
Interface Specification*, and the design in the *lzs_decomp Block
Specification*.

2. Connections at the Top
=========================

The chip must provide the connections listed in the following table. Every
other port is a data or handshake port of the interfaces in the interface
specification's port table.

==================================== ==========================================================
Port or item                         Requirement
==================================== ==========================================================
``clk``                              900 MHz from the chip's clock tree; in scan, the test clock
                                     at up to 100 MHz (section 8)
``pclk``                             200 MHz, with no relation to ``clk`` in functional use; in
                                     scan, the same test clock as ``clk``, with the edge skew of
                                     section 8
``rst_n``, ``presetn``               active low, asserted asynchronously, held for the minimum
                                     lengths of section 5
upstream credit counters             one per context, reset by ``rst_n`` to ``CTX_CREDITS`` (3)
``in_stateless``                     tied low in the base revision, driven with each SOP beat
                                     in the stateless revision
``scan_mode``, ``scan_en``           tied low in functional use, driven by the test controller
                                     in scan (section 8)
``scan_in[7:0]``, ``scan_out[7:0]``  the eight scan chains, to the chip's test controller
``VDD``, ``VSS``                     the chip grid on the M9 pins, with the chip's own IR drop
                                     budgeted on top of the block's (section 6.2)
port timing                          the port budgets of section 4.2
clock insertion                      the chip tree balanced to the block's insertion delay
                                     (section 4.2)
==================================== ==========================================================

``in_stateless`` is the only connection that differs between the revisions.
The base revision rejects a packet whose SOP beat sets it, with ``out_error``
and a count in ``CNT_FRAMING``, so the bit must be tied low. The stateless
revision reads it on each SOP beat and decodes that packet from an empty
history, as the interface specification states (section 9). In that revision
the upstream sets it on the SOP beat of every packet whose peer compressed
without history, and the bit is ignored on other beats.

3. Credits and the Upstream
===========================

3.1 Counters and reset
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

``in_ready`` is low only while ``rst_n`` is low and for up to 5 cycles after
it rises. The upstream must respect it, but credits, not
``in_ready``, pace the traffic.

3.2 Response budget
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

4. Pins
=======

4.1 Pin order
-------------

Every pin of the block is listed in the *lzs_decomp Pin Order*, with its edge,
layer, centre and size, in order along each edge. That document is generated
from the routed database by ``make pin-order`` and must not be edited by hand.
``make pin-order-check`` regenerates it from the database and fails if the
committed table differs, so a pin that moves is seen. The current table is
taken from the routed database of run R11, and the final databases of runs
R16, R17, R18 and R20 match it. The stateless revision keeps the
ports, and its ECO must leave every pin in place, which ``make pin-order-check``
on its final database shows (``PIN_ORDER_DB=build/eco_layout/6_final.odb``,
run on R18s and R20s).

The edges and layers are set by the floorplan stage. It places the signal
pins of each edge in the order of the interface specification's port table
(section 2), bits ascending, on the routing tracks of the frozen outline. West
and east pins are on M4 (0.200 x 0.024 um), from south to north between
62.748 and 142.764 um, which is the height of the north band beside the
context store. South pins are on M5 (0.024 x 0.200 um), from west to east at
about 1 um pitch. The clock and reset pins close the south order and lie at the
south centre, where the block's clock tree starts, so the APB and scan pins lie
west of them. The signal pins of each edge are listed in the following table.

====== ===== ===== ================================================================
Edge   Layer Pins  Order
====== ===== ===== ================================================================
west   M4    82    ``in_valid``, ``in_ready``, ``in_data``, ``in_ctx``, ``in_sop``,
                   ``in_eop``, ``in_bytes``, ``in_stateless``, ``in_credit_valid``,
                   ``in_credit_ctx``
east   M4    77    ``out_valid``, ``out_ready``, ``out_data``, ``out_ctx``,
                   ``out_sop``, ``out_eop``, ``out_bytes``, ``out_error``
south  M5    104   ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
                   ``apb_pwdata``, ``apb_prdata``, ``apb_pready``, ``apb_pslverr``,
                   ``apb_irq``, ``scan_mode``, ``scan_en``, ``scan_in``,
                   ``scan_out``, ``clk``, ``rst_n``, ``pclk``, ``presetn``
====== ===== ===== ================================================================

The supply pins are set by the power grid stage. ``VDD`` and ``VSS`` each have
ten M9 straps, 1.6 um wide at a pitch of 21.6 um, that run across the die from
the south edge to the north edge, and seven M8 straps that end at the west
edge and at the east edge. The chip connects to the M9 straps, which are also
the feed points of the block's IR analysis.

4.2 Port timing
---------------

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

The block's clock insertion delay is limited to 350 ps at SS (target 300 ps),
so that buses to the packet buffer and the IPsec engine, whose trees run 330 to
350 ps, need no retiming. The routed tree of run R20 reads 289.4 ps at SS,
with 45.9 ps of register skew (R20s: 289.4 ps and 45.8 ps).

5. Clocks and Resets
====================

``clk`` runs at 900 MHz and ``pclk`` at 200 MHz. In functional use they need
no relation to each other. In scan both come from one test clock (section 8). ``rst_n`` and ``presetn`` are active low and may be asserted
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
while it lasts. ``in_ready``, ``out_valid`` and ``in_credit_valid`` are low
from the fall of ``rst_n``, and ``apb_pready`` and ``apb_irq`` from the fall
of ``presetn``, until each reset ends. An APB reset leaves the core
decompressing. After ``rst_n`` rises, a beat may be sent in the first cycle
that ``in_ready`` is high. An APB access may start in the first ``pclk`` cycle
after ``presetn`` rises.

6. Power
========

6.1 Macro power assumptions
---------------------------

The SRAMs are the kit's abstract macros, which carry no characterized power.
The power assumed for each in the block's power and IR analysis is listed in
the following table. Both assumptions are the specification's estimates on
the abstract models.

====================== ===== ================ =========== ================ ================
Macro                  Count Role             Assumption  Views (R20)      Used in IR (R20)
====================== ===== ================ =========== ================ ================
``fakeram7_256x256``   4     context store    3 mW each   0.60 to 0.63 mW  3.60 to 3.63 mW
``fakeregfile_128x64`` 8     engine histories 1.5 mW each 1.94 to 1.96 mW  3.44 to 3.46 mW
====================== ===== ================ =========== ================ ================

Sign-off runs the sustained workload on the final netlist, takes each
macro's power from its views at that activity, and adds the assumption to it.
The views' share is mostly their clock-pin energy (1.345 pJ per edge), which
the block draws only while an SRAM clock gate is open. Each macro's total
then loads its supply pins in the static IR analysis of each rail, which
feeds the grid at its 30 M9 pin shapes with an ideal supply. A macro with a
characterized power view replaces both figures.

6.2 Sign-off figures
--------------------

The figures of the sign-off of runs R20 (base revision) and R20s (stateless
revision), both of the mended RTL and with spare cells, are listed in the
following table. They were read by ``signoff run --release`` of each
configuration within one ``make signoff SIGNOFF_ARGS=--release`` at commit
``4fdcaf7``. The power is that of the workload run in ``func`` at the
typical corner (0.70 V), and every figure below rests on the macro
estimates above.

=================================== ========================================= =========================================
Figure                              R20                                       R20s
=================================== ========================================= =========================================
block power                         64.46 mW                                  64.18 mW
macros                              42.07 mW (24.00 mW assumed, 18.07 mW      41.80 mW
                                    from the views)
static IR drop, ``VSS``             1.36% (9.54 mV), at engine 2's even       1.35% (9.46 mV), same place
                                    history bank
static IR drop, ``VDD``             1.13% (7.88 mV), at a clock buffer in     1.13% (7.88 mV), same place
                                    the north band
limit                               3% per rail                               3% per rail
=================================== ========================================= =========================================

The drop is the block's own, measured from its M9 pins. The chip's grid up to
those pins adds its own drop, so the chip must budget its share of the supply
tolerance on top of the block's figures.

7. Estimates on Typical-Only SRAM Views
=======================================

The SRAM Liberty views exist at one typical corner (0.7 V, 25 C). The flow,
the hand-off views and the sign-off read that same view at the slow, typical
and fast corners, because the kit has no other. The constraints give the SRAM
cells twice the block's 5% cell derate at every corner (late 1.10, early
0.90), which is the only margin held for the difference to real corner views.
The figures that rest on these views are listed in the following table.

============================== ==================== ========================================
Figure                         R20, whole block     Dependence on the SRAM views
============================== ==================== ========================================
setup at SS                    +8.8 ps              SRAM read and store paths use the typical
                                                    access time, derated by 10%
hold at FF                     +8.0 ps              the SRAM inputs' 50 ps hold is the
                                                    typical view's, and the hold buffers in
                                                    front of them are sized to it
power                          64.46 mW             macro power of section 6
static IR drop                 1.36% / 1.13%        macro power of section 6
============================== ==================== ========================================

No timed path runs from a port to an SRAM or from an SRAM to a port (checked
with OpenSTA on R11's placed database in ``func``), so the port arcs of the
block's Liberty views do not depend on the SRAM views. For the integrator this
means that the block's timing, power and IR figures must be run again with
characterized SRAM views at every corner before the chip is signed off. The
block's setup slack at SS is 8.8 ps in R20, so a slower real SRAM can make its
paths fail, and the chip's power budget should carry the block's power as an
estimate.

8. Scan
=======

The block has 8 scan chains. Chains 0 to 6 are clocked by ``clk`` and chain 7
by ``pclk``, and no chain mixes the two. ``scan_in[n]`` and ``scan_out[n]``
belong to chain n.

For shift, ``scan_mode`` and ``scan_en`` are 1 and both clocks run at up to
100 MHz from their ports. ``scan_en`` is timed against both clocks. Every clock
gate is open while ``scan_en`` is 1. In capture, ``scan_mode`` stays 1 and
``scan_en`` is 0. In functional use both are tied to 0.

In shift and capture, ``clk`` and ``pclk`` must be driven from one test clock.
The shift constraints (``lzs_decomp_shift.sdc`` of the hand-off views) time
every path between the two clocks as a single-cycle path of that clock, so
the edges at the two ports must stay close. The paths between the clocks
leave the margins in the following table (run R20, ``make scan-skew``), which
bound the skew between the edges at ``clk`` and ``pclk`` that the block's
shift timing tolerates. The margins are beyond the 8 ps hold uncertainty of
those constraints. The fast corner binds, so the chip must keep ``pclk``'s
edge within 14 ps before and 96 ps after ``clk``'s at the ports. The
freedom of section 5 applies to functional use only.

====================== ================= =================
Corner                 ``pclk`` after    ``pclk`` before
                       ``clk``, at most  ``clk``, at most
====================== ================= =================
SS                     150.5 ps          90.1 ps
TT                     116.6 ps          44.6 ps
FF                     96.8 ps           14.2 ps
====================== ================= =================

The late limit is the hold slack of the ``clk`` to ``pclk`` paths (the
snapshot acknowledge into its synchronizer), and the early limit is that of
the ``pclk`` to ``clk`` paths (the interrupt acknowledge into its
synchronizer). Setup between the clocks has more than 9.5 ns to spare.

Both stages of each reset synchronizer are left off the chains, because the
kit's asynchronous flop has no scan pins. In ``scan_mode`` the synchronizers
are bypassed, so ``rst_n`` and ``presetn`` drive the reset trees directly. The
port handshakes and ``apb_irq`` stay gated by the synchronizers' second stages,
so the ports pass transfers in scan only once the reset port has been high for
two edges of its clock.

Every scan flop of the kit has only an inverted output, so the chains invert
at each flop. A bit shifted through a chain of odd length leaves it inverted.
The length of each chain is fixed at scan insertion and its order at the
clock-tree stage. Both are read from the hand-off netlist. The SRAMs have no
test logic.

9. Hand-off Views
=================

``make views`` writes the hand-off views of one final database, with one
OpenROAD session per corner, and checks each view for completeness against
the ports of the synthesized netlist. None is kept in the repository. The
views of the base revision are listed in the following table, as written for
the flow folder ``FLOW_BUILD`` (``build/flow`` by default). Files named in the
table lie in ``FLOW_BUILD/views`` unless a path is given.

================= =================================== ===================================================
View              Files                               Content
================= =================================== ===================================================
routed database   ``FLOW_BUILD/6_final.odb``          placed, routed and filled block (OpenROAD)
GDS               ``lzs_decomp.gds``                  layout of the routed block, a copy of
                                                      ``FLOW_BUILD/6_final.gds``
LEF               ``lzs_decomp.lef``                  outline, pins, and obstructions on M1 to M9
Liberty           ``lzs_decomp_slow.lib``,            timing model of the ports at SS, TT and FF, one
                  ``lzs_decomp_typical.lib``,         corner a session, written in ``func``
                  ``lzs_decomp_fast.lib``
netlist           ``lzs_decomp.v``,                   gate-level Verilog of the routed block, scan
                  ``lzs_decomp_pg.v``                 included, without taps and fill for simulation,
                                                      and with supplies and physical cells for LVS
SPEF              ``lzs_decomp_slow.spef``,           parasitics of the routed block, one file a
                  ``lzs_decomp_typical.spef``,        corner
                  ``lzs_decomp_fast.spef``
SDC               ``lzs_decomp_func.sdc``,            constraints of the ``func`` and ``shift`` modes
                  ``lzs_decomp_shift.sdc``            as read on the database, each read back and
                                                      checked for the same worst slacks
================= =================================== ===================================================

The kit's extraction rules hold one RC model, so the three SPEF files hold the
same extraction. Each Liberty view takes its cell delays from its own corner,
apart from the SRAMs' typical view (section 7).

The stateless revision has the same list of views. They are written by the
same rules from the revision's final database, by ``make eco-views`` into
``build/eco_layout/views``, and each passed its completeness check for runs
R17s, R18s and R20s. The pin order, the macro power
assumptions and the SRAM estimates of sections 4, 6 and 7 hold for both
revisions.

10. Spare Cells
===============

From release 1.1 both revisions carry 84 groups of spare cells (1,386 cells
in the spare stage of runs R18 and R20), so that a later fix can be made in the metal
layers alone, with every cell and fill cell left in place. The groups sit on a
grid of about 15 um over the standard-cell rows of the south band and of the
north band's three gaps, and none lies in a macro or pin channel. Each group
holds simple gates, a buffer, two hold cells, one scan flop and, in every
second group, a clock gate. Their mix, names and placement rules are given in
the *lzs_decomp Block Specification* (section 11).

Every input of a group is tied low by the group's own tie cell, and every
output is open. The spares therefore draw only leakage. The spare flops and
clock gates have their clock pins tied low, so they load no clock net, draw no
clock power and are on no scan chain. No spare is on a timing path.

A metal change connects the spares that it needs to the logic and renames
them, so every cell whose name still begins with ``spare_`` is idle. A spare
flop that comes into use is put on the nearest clock leaf of its clock gate
and into the local scan chain between two of that chain's flops. Its chain
then holds one flop more, and so one more inversion (section 8), as read from
the new hand-off netlist.
