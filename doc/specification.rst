.. ===========================================================================
.. specification.rst : block specification, floorplan and clocking
.. ===========================================================================

==============================
lzs_decomp Block Specification
==============================

1. Design
=========

``lzs_decomp`` decompresses stateful LZS traffic (2 KB window) for 16 contexts
of an access router and VPN gateway SoC. One instance is built per chip, in
ASAP7. Compressed beats enter on the west edge and are assigned packet by
packet to one of four engines. Each engine decodes one token per cycle against
its own working copy of one context's history, held in two 128x64 register
files. The histories of all 16 contexts persist across packets in a context
store of four 256x256 SRAMs, and a swap sequencer exchanges histories between
the engines and the store. Decompressed beats leave on the east edge, in order
within each context.

The block is built and signed off as one flat level of 12 SRAMs and 62,432
placed cells, as routed in run R17 (taps, end caps and fill aside). The engine
count is the parameter ``NUM_ENGINES``. Three engines cannot sustain the
workload of section 6.1, so 4 is planned. The plan allowed 5 instead if that
came nearer to the first estimate of about 50,000 placed cells. Four engines
already exceed it, and a fifth would add about 8,450 cells of logic and two
SRAMs, so 4 is kept. The history SRAM count follows it, two per engine.

The ports and registers are specified in the *lzs_decomp Interface
Specification*, and the units, their interfaces and the pipeline of a match in
the *lzs_decomp Microarchitecture*. A figure that rests on the abstract,
typical-only SRAM views is an estimate.

The main figures are listed in the following table.

==================== ==========================================================
Item                 Value
==================== ==========================================================
core clock           900 MHz (1.111 ns) at SS, 0.63 V, 100 C
APB clock            200 MHz, asynchronous to the core clock
engines, credits     ``NUM_ENGINES`` = 4, ``CTX_CREDITS`` = 3 per context
sustained rate       at least 3.1 tokens per cycle (section 6.1)
match latency        6 cycles from ingress port to egress port
history exchange     at most 140 cycles, one at a time
SRAMs                8 ``fakeregfile_128x64``, 4 ``fakeram7_256x256``
placed cells         62,432, routed in run R17 (section 2.1)
spare cells          1,386 in 84 groups from release 1.1 (section 11)
core                 215.136 x 142.560 um, die 219.456 x 146.880 um (section 6.4)
routing              M1 to M7 for signals and clocks, M8 and M9 for power
==================== ==========================================================

2. Units and Pipeline
=====================

2.1 Units
---------

The units, their cell counts and their floorplan regions are listed in the
following table. The counts are those of the final database of run R17, in
which a unit holds the logic cells of its RTL, and they are the same after
placement. Run R16, before the decode counter fix, had 2,269 cells in each
bit parser and 52,560 in all units. The first estimates, made before synthesis, are
given beside them. The engine shell holds the input FIFO and the packer, which
are placed in the engine column, and the output FIFO, which is placed in the
east gap. That split is this document's.

============================== ========= ========== ============ ===============================
Unit                           Instances Cells, R17 First        Region (section 5)
                                         each       estimate
============================== ========= ========== ============ ===============================
``ingress_dispatch``           1         11,937     7,000        west gap of the north band
``bit_parser``                 4         2,198      2,000        engine column
``copy_engine``                4         3,188      3,000        engine column, aligner in the
                                                                 history channel
``lzs_engine`` shell           4         2,985      2,500        engine column, output FIFO in
                                                                 the east gap of the north band
``history_bank``               8         2          wrapper      history row
``swap_sequencer``             1         3,782      3,000        middle gap and store channels
``context_bank``               4         1          wrapper      store row
``egress_merge``               1         784        2,000        east gap of the north band
``apb_regs``                   1         2,226      1,500        south centre
``reset_sync``                 3         6          wrapper      south centre
top level (reset tree, ties)   1         25                      south centre
all units                                52,276     43,500
============================== ========= ========== ============ ===============================

The dispatcher carries most of the difference from the first estimate. Its 48
queue slots (16 contexts of ``CTX_CREDITS`` = 3) of 71 bits alone are 3,408
flops.

The cells that the flow adds are listed in the following table, from the same
database. The first estimate expected about 6,500 of them, including one hold
buffer per SRAM input (2,216).

=================== =========== ==================================================
Cells               Count, R17  Added by
=================== =========== ==================================================
clock-gate copies   2,057       the clock tree stage, which copies every gate with
                                more than 12 registers (section 6.6)
clock tree buffers  1,023       the clock tree stage and its balancing
scan-enable tree    693         placement, rebuilt after the clock tree
port buffers        110         detailed placement, one at each switching port
repair buffers      5,227       design and timing repair, from placement to the
                                ECO stage
hold buffers        1,046       hold repair, from the clock tree to the ECO stage
all added cells     10,156
=================== =========== ==================================================

The 52,276 cells of logic and the 10,156 added cells make the 62,432 placed
cells of run R17 (56,796 after placement, before the clock tree and the hold
repair). The 6,285 well taps and row end caps, the fill and the 12 macros are
counted apart. ``make unit-cells`` writes these counts for any database.

The third ``reset_sync`` brings ``rst_n`` into the ``pclk`` domain, because the
APB side must clear its handshake registers and refuse core registers while
the core is in reset.

2.2 Pipeline
------------

A match passes the six-cycle pipeline of the microarchitecture document
(section 4.3), from the single ingress register at the west edge to the single
egress register at the east edge, and no register may be added on it. Two of
its cycles carry a long wire. Cycle 1 runs from the west gap to the farthest
engine's parser, and cycle 5 from the farthest engine's packer to the east gap,
each more than 200 um.

Two paths must close in one cycle. The token-boundary loop (window shift,
length decode, bit-pointer add) cannot be pipelined, because each token's
position depends on the one before it. The history read path (SRAM access,
wire, even/odd swap, byte aligner, forwarding multiplexer) ends in the copy
output register in the cycle after the read. Their budgets are derived in
section 6.3.

3. Context Protocol
===================

3.1 Context table
-----------------

The dispatcher keeps one entry for each context, with the fields listed in the
following table, beside a queue of ``CTX_CREDITS`` beat slots per context. A
slot holds 71 bits (data, byte count, SOP, EOP and the reserved stateless bit).

============ ==== ==============================================================
Field        Bits Meaning
============ ==== ==============================================================
location     3    owner of the history: the store, or engine 0 to 4
wptr         11   history write pointer, valid while the store owns the history
full         1    history full flag, valid while the store owns the history
busy         1    a packet is assigned and its engine has not ended it
drain        1    set at assignment, cleared when that packet's EOP beat leaves
                  the egress port
discard      1    drop the context's beats through the next EOP beat, or until
                  the next SOP beat
reset        1    a context reset is pending for the next assignment
due          2    credits due to the upstream, 0 to 3
============ ==== ==============================================================

Each engine has an owner context with a valid flag, and a recency rank. While
an engine owns a history, its live pointer and full flag (``hist_wptr``,
``hist_full``) are the only true copy. They are written into the old owner's
entry at the assignment that evicts the history. After ``rst_n`` the store owns
every history with an empty pointer, and no engine holds one. The SRAM
contents are not cleared, and the pointers make them unreachable. Two credits
can fall due in one cycle, so the due count is kept per context and credits
are returned one per cycle, round-robin over the contexts.

3.2 Assignment
--------------

A context's next packet is assigned when its SOP beat is at the head of the
queue, the context is not busy and its drain flag is clear. An idle engine that
owns the context's history is taken without an exchange. When the queue is
empty, such a packet is assigned in the cycle its SOP beat arrives. Otherwise
the dispatcher takes an idle engine with no history, else the idle engine
least recently assigned a packet (a rejected packet does not count), and
queues an exchange with the swap sequencer. The engine then waits for ``swap_done`` before it decodes, and its
input FIFO takes the packet's first beats meanwhile.

3.3 History ownership and exchanges
-----------------------------------

A history has exactly one owner, the store or one engine. The swap sequencer
serves its requests in order, one at a time, so the save of a history always
completes before any restore of it. An exchange reads one pair (an even and an
odd word, 128 bits) of the old history in each cycle and writes the same pair
of the new history a fixed number of cycles later. Two pairs form one 256-bit
store word, so the store sees one save write and one restore read every two
cycles. When both contexts live in one bank, the bank alternates read and
write, so a bank conflict cannot occur. An exchange without a save takes the
same time.

3.4 Ending a packet early
-------------------------

A packet ends early on a decode error, a framing error, a flush or a context
reset. The engine then ends its output with an ``out_error`` beat and reports
``done`` at once, and may take another context's packet while its output FIFO
drains. Unless the packet's EOP beat has already gone to the engine, the
dispatcher sets the context's discard flag, and the context's beats are dropped
at the head of its queue with their credits returned. The flag clears with the
dropped EOP beat, or at the next SOP beat, which starts a new packet.

A context reset does what a flush does and also sets the context's reset flag.
The next assignment of the context clears the flag and loads an empty history
(pointer 0, full clear) into the chosen engine, wherever the old history was.
The flag wins over every other source of the pointer: the live pointer of an
idle engine that owns the history, the write-back of a save in flight, and the
table entry itself. The old bytes stay in the SRAMs, and the offset check turns
every reach into them into a decode error.

In the base revision a packet whose SOP beat carries the reserved stateless
bit is rejected. It waits for its turn like any packet, takes any idle engine
without an exchange, and ends at once with an empty ``out_error`` beat. The
engine keeps its history and its owner. The rest of the packet is dropped by
the discard rule. The stateless revision decodes such a packet instead
(section 9).

3.5 Decisions
-------------

The decisions taken in this project are listed with their reasons in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Decision
     - Reason
   * - ``CTX_CREDITS`` is 3 rather than 2.
     - With a 14-cycle upstream response the credit loop is about 16 cycles
       (beat at the port in cycle 14, in the ingress register in cycle 15,
       its credit back at the port in cycle 16). Two credits give one beat per
       8 cycles against the 7.1 that one engine needs at 9 bits per token. With
       6 beats buffered during the exchange, the other 76 of a packet arrive
       at that rate, and the workload falls to 4 x 576 / 758 = 3.04 tokens per
       cycle. Three credits give one beat per 5.3 cycles.
   * - The block sends no initial credits, and the upstream's counters reset
       to ``CTX_CREDITS`` with ``rst_n``.
     - Credits pulsed while a later-released upstream is still in reset are
       lost, and the context then starves.
   * - A flush or an early end frees the engine at once, and a discard flag
       per context drops the rest of the packet.
     - An engine that discarded the rest itself stayed busy until the EOP
       beat came. Four stalled packets would then hold every engine, and no
       flush could free one.
   * - A context reset marks the context, and its next assignment starts
       from an empty history wherever the history is held.
     - Clearing the table entry alone misses a history that an idle engine
       owns, and loses to a save in flight that writes the old pointer back.
   * - A stateless packet takes an idle engine without an exchange and ends
       with an empty error beat.
     - The base revision must carry the bit to assignment, so that the
       stateless revision stays small (section 9), and must not move a
       history for a packet that it does not decode.

3.6 Protocol models
-------------------

The protocol is model-checked in Murphi (rumur) by ``make model``, outside CI.
The messages model holds 2 engines, 3 contexts and 1 store bank, and covers
credits, framing, assignment, exchanges, flush, context reset, the discard
flag, the stateless rejection and the egress drain. A message that a state does
not expect is an error. The pipeline model follows the dispatcher cycle by
cycle, because the context table is read in one stage and written in a later
one, with only the stalls and bypasses stated here. Both check single ownership
of each history, the pointer that travels with it, order within a context, the
return of every credit, and freedom from deadlock. The messages model leaves
out overflow drops, bad byte counts, the counters and interrupt, and the cycle
timing that the pipeline model covers, and it stands for a history's bytes by
a version number per context. A model that runs longer than five minutes is
cut down, and what it then leaves out is stated here.

4. Memories
===========

The SRAMs are the kit's abstract macros, whose properties are listed in the
following table. Their Liberty views hold one typical corner (0.7 V, 25 C), so
every figure that rests on them is an estimate, and sign-off derates them by
10%.

===================== =============================== ===============================
Property              History bank                    Context bank
===================== =============================== ===============================
kit macro             ``fakeregfile_128x64``          ``fakeram7_256x256``
count                 2 per engine, 8 in all          4
organization          128 x 64, 1R1W, bit mask        256 x 256, 1RW, no mask
size                  8.36 x 33.6 um                  33.25 x 84.0 um
read access           218 ps (240 ps derated)         218 ps (240 ps derated)
setup, hold           50 ps, 50 ps                    50 ps, 50 ps
signal pins           210, west edge, M4, 0.144 um    523, west edge, M4, 0.144 um
inputs needing hold   144                             266
clock gates           one per port (read, write)      one
clock-pin energy      1.345 pJ per edge, two pins     1.345 pJ per edge, one pin
IR assumption         1.5 mW                          3 mW
===================== =============================== ===============================

The kit's Verilog view of ``fakeregfile_128x64`` has single-port pins that
its LEF does not have, so the project simulates both macros with models of its
own, written with the LEF's pin names. Read data is valid one cycle after the
read and held until the next one, and a word that is read and written at the
same edge returns its old data. The copy engine's forwarding relies on that.
Each SRAM clock is gated per port in its wrapper and opened only for an access,
because the views charge their clock-pin energy on every edge (section 6.7).

A scan flop launches in about 31 ps at FF against the views' 50 ps of hold,
so each SRAM input lacks about 27 ps plus the 8 ps of hold uncertainty. One
``HB4xp67`` (about 30 to 40 ps at FF) covers it. The platform bars the hold
cells ``HB1xp67`` to ``HB4xp67`` by default, and the flow allows them for hold
repair. One hold cell per SRAM input except the clocks (2,216) is counted in
the cell budget and in the channel widths (section 6.5).

5. Floorplan
============

5.1 Outline and bands
---------------------

The core was planned as a rectangle of about 197 x 131 um (1.5:1), wide side
east-west, and is fixed at 215.136 x 142.560 um (section 6.4). It
is split into a north band 84 um tall, which holds the context store, and a
south band 47 um tall, which holds the engines. Macros keep their gate
direction (N, FN, S, FS), because ASAP7 allows no 90-degree rotation. Macros
sit flush with the core edge where they meet it, because short rows beside a
macro get no tap.

The design review of the plan found that the engines alone would fill the
south band to about 75%. Every other unit is therefore placed in the gaps of
the north band: the ingress register, queues and dispatcher, the swap
sequencer, the egress merger and the engines' output FIFOs. Only the APB
registers stay in the south band beside the engines, near their pins. A 2 x 2
block of store banks was rejected, because it needs rotated macros.

5.2 Macro placement
-------------------

The context banks S0 to S3 form a row flush with the north edge, as two
mirrored pairs (S0 FN with S1 N, S2 FN with S3 N) whose pin edges face a
shared channel. The two history banks of each engine form a mirrored pair (even
bank FN, odd bank N) at the top of the south band, against the store row and
centred on the engine's column, with their pin edges facing one channel.

The regions of the core, west to east, are listed in the following table. Their
densities are derived in section 6.4.

=================== ================= ====================================================
Region              Size (um)         Contents
=================== ================= ====================================================
west gap            28 x 84           ingress register, queues, framing, credits, context
                                      table, assignment
store channel 1     6 x 84            store write staging, read select, hold cells (S0, S1)
middle gap          6 x 84            swap sequencer control and history staging
store channel 2     6 x 84            store write staging, read select, hold cells (S2, S3)
east gap            18 x 84           egress merger and register, engines' output FIFOs
history channels    10 x 33.6, four   hold cells, history port multiplexer, aligner
engine columns      49.25 x 47, four  input FIFO, parser, copy engine, packer
south centre        within the band   APB registers, crossings, reset synchronizers
=================== ================= ====================================================

The store row fills 133 um of the 197 um width. Its two channels and three
gaps take the remaining 64 um.

The table gives the plan from which the budgets of section 6 were derived.
The frozen floorplan has a core 215.1 um wide, and its floorplan stage reports
gaps of 42.8 um (west), 22.0 um (middle) and 8.7 um (east), with channels of
4.3 um. Region densities are measured on that floorplan by ``make regions``.

5.3 Pins
--------

Ingress pins are on the west edge, egress pins on the east edge, and the APB,
interrupt, scan, clock and reset pins on the south edge, in the order of the
interface specification's port table (section 2). The clock and reset pins
close that order on the south edge. The APB and scan pins are therefore placed
west of the centre, so that ``clk``, ``rst_n``, ``pclk`` and ``presetn`` lie at
the south centre, where the clock trunk starts.

5.4 Channels and blockages
--------------------------

Soft blockages keep ordinary logic out of the macro channels. The channels hold
only the cells that serve the macro pins (hold cells, store staging and read
select, the history port multiplexer and the aligner). Their widths are derived
in section 6.5 and are checked on the trial placement's congestion map.

Space is kept for the stateless revision beside each copy engine's offset check
and beside the swap sequencer's control in the middle gap. No region may exceed
70% density at trial placement, including that space.

5.5 Power grid
--------------

M1 and M2 carry the standard-cell rails. M5 and M6 straps run over the standard
cells, M7 straps only where M6 must reach M8, and an M8/M9 mesh covers the
whole die, fed from the M9 block pins. Macros join the grid through M5 and M6
macro grids on their M4 power pins. The straps over the history row are set
closer than elsewhere, because that row carries the densest load of the die
(section 6.7).

6. Budgets
==========

6.1 Throughput
--------------

The workload is back-to-back 576-byte all-literal packets, each from a
different context. One packet is 577 tokens with its end marker, 5,193 bits,
650 bytes or 82 beats. The cycles that one engine spends on one packet are
listed in the following table.

============================================ ======
Step                                         Cycles
============================================ ======
decode, one token per cycle                  577
pipeline drain to the last history write     6
assignment and start of the exchange         4
exchange (section 6.2)                       132
total                                        719
============================================ ======

Four engines give 4 x 576 / 719 = 3.20 tokens per cycle, against the target of
3.1. As built, an engine spends 581 cycles decoding, 2 assigning and 134 from
the request to the end of the exchange, 717 in all, and the workload run
measures 3.22 tokens per cycle. The swap sequencer is busy 4 x 132 = 528 of every 719 cycles, so once the
engines are out of step an exchange waits only in the first round.

The credit loop of a context is the upstream's response plus 2 cycles, 16
cycles at the specified 14. Three credits give one beat per 5.3 cycles, and an
engine needs one beat per 7.1 cycles (64 bits per beat at 9 bits per token),
so decoding is not starved.

6.2 Exchange and latency
------------------------

An exchange reads the 128 pairs of the old history in 128 cycles, and the
pipeline through the history read, the store staging and the history write
adds 4. It takes 132 cycles against the limit of 140. As built, the port
registers and the capture of the SRAM read data before any multiplexer add one
more, so an exchange takes 133 cycles from its start. The first bytes of a
match leave 6 cycles after the beat that completes its token is taken (section
2.2), counted for a packet's first beat from the end of its assignment and of
any exchange.

6.3 Single-cycle paths
----------------------

The logic budget of the two single-cycle paths at SS is derived in the
following table. The flop figures are those of ``SDFHx1`` (LVT, SS) at a
short clock slew.

============================================ ============= ================
Item (ps)                                    Flop to flop  SRAM read path
============================================ ============= ================
clock period                                 1,111         1,111
setup uncertainty                            -33           -33
launch (clock to output, or access x 1.1)    -70           -240
setup of the capturing flop                  -30           -30
clock-path derate beyond the common point    -10           -10
left before the 5% data-path derate          968           798
left for logic and wire                      about 920     about 760
============================================ ============= ================

The token-boundary loop must fit in about 920 ps. The history read path must
fit its wire, even/odd swap, aligner and forwarding multiplexer in about
760 ps, which is why the aligner sits in and under the history channel.

6.4 Die size and region densities
---------------------------------

The estimate is 6,500 um2 of placed cells (taps included, fill excluded) and
13,420 um2 of macros. Utilization is defined as the cell area over the core
area less the macro footprints. At 52% the core is 13,420 + 6,500 / 0.52 =
25,920 um2, about 197 x 131 um at 1.5:1. Sign-off's ``utilisation_pct`` counts
the macros too and reads (6,500 + 13,420) / 25,807 = 77% for the same core, so
the project's own script measures the 52%.

The estimated density of each region is listed in the following table. Its
area is the region's core area less the macros. The cell area of each unit is
its share of the planned cells, with the hold cells
(``HB4xp67``, 2,216 in all) placed in the channels of their macros.

================== =========== =========== =======
Region             Area (um2)  Cells (um2) Density
================== =========== =========== =======
west gap           2,352       1,010       43%
store channels     1,008       310         31%
middle gap         504         230         46%
east gap           1,512       860         57%
history channels   1,344       360         27%
south band rows    5,668       3,730       66%
whole core         12,388      6,500       52%
================== =========== =========== =======

The south band rows are the tightest region. The estimate of 6,500 um2
predates the third credit slot, which adds 16 beat slots of 71 bits (about
1,140 scan flops, some 450 um2 with their select logic) to the west gap. That
raises the west gap to about 62% and the core to about 56%, so the outline,
which is fixed from the trial netlist, would grow to about 200 x 134 um. The
trial placement's figures replace these estimates and are recorded in the run
records.

The outline was fixed at RTL freeze from the trial netlist at 52%: a core of
215.136 x 142.560 um inside a die of 219.456 x 146.880 um (32,233.7 um2). The
floorplan stage sets it, and the floorplan check fails on any other outline.

6.5 Channel widths
------------------

Both macros have their signal pins on the west edge, on M4 at 0.144 um, which
is every third M4 track. A mirrored pair therefore has 13.9 pins per um of
channel length. Nets that run along a channel use the vertical layers M3 (36 nm
pitch, 27.8 tracks per um) and M5 (48 nm pitch, 20.8 tracks per um). Half of M3
is left to cell pins and local nets, and the straps take a fifth of M5, which
leaves about 30 usable tracks per um. The derivation is listed in the following
table.

================== ============ ============ ================= ===========
Channel            Signal pins  Busiest cut  Cell row length   Width (um)
================== ============ ============ ================= ===========
history, per pair  2 x 210      about 300    about 0.9 um      10
store, per pair    2 x 523      about 30     about 4 um        6
================== ============ ============ ================= ===========

In a history channel the read data pins lie at the south end, then the write
data, the addresses and the byte masks. At the busiest cut the copy engine's
write data, addresses, enables and byte masks run south (176, each mask byte
fanned out beside its pins), and 128 read or write data nets of the swap
sequencer run north. About 300 nets need 10 um. The 288 hold cells take about
0.9 um of each cell row beside the pins, under those routes.

In a store channel the swap sequencer's buses arrive over the macros on M6 at
the height of each bit's pin, so only about 30 control and clock nets run
along it, and cells set the width. Facing pins of one bit lie at the same
height, and each 0.27 um row meets about 1.9 bits on each side. In the write
data section a row holds two ``HB4xp67`` (0.378 um) and one shared staging
flop (``SDFHx1``, 1.35 um) per bit, about 4 um, which needs 6 um at 70% fill.

6.6 Clock tree
--------------

The clock enters at the south centre and is built as a balanced trunk to the
four engine columns and the north band, with leaf clusters below it. The
farthest sink, at a corner of the north band, is about 230 um from the clock
pin. A buffer stage takes about 50 ps at SS (``BUFx4`` at 20 to 40 ps of slew
into 10 to 20 fF), so six stages from the pin to a leaf give about 300 ps.

At SS the insertion delay is limited to 350 ps (target 300 ps) and the skew to
80 ps (target 60 ps). The insertion limit comes from the packet buffer and
IPsec engine beside the block, which trade unretimed buses on this clock and
whose trees run 330 to 350 ps.

The SRAM clock pins hang on the register tree behind their gates, balanced
with the flops around them. Clock gates are placed per engine and per large
register group at the leaf level. Trunks are routed on M4 to M7 at minimum
width with double spacing. Double width cannot be drawn in this kit, because
the rule deck forbids widths that are even multiples of the minimum on M4 to
M7 and each via must be exactly as wide as its wire. Each interface's port registers form one leaf
cluster at its edge, as sign-off's skew rule for port registers needs.

Synthesis gives one gate to each enable, with up to 256 registers behind it.
Before the tree is built, each gate with more than 12 registers is cloned, so
that every copy drives at most 12 registers placed together from the centre
of their group. The tree is then built on the two clock ports only, and every
gate sits as a leaf of that one tree. Once the tree is built, each leaf gate is
sized by its count of registers: ``ICGx1`` up to 2, ``ICGx2`` up to 8 and
``ICGx3`` above (leaf buffers ``BUFx2``, ``BUFx3`` and ``BUFx4`` up to 4, 8 and
above). The SRAM gates drive their 25 fF clock pins with ``ICGx4``.

Sign-off holds the slew at every register clock pin to 60 ps at TT. The tree
holds the SRAM clock pins to 100 ps at TT instead. The SRAM views are
characterized for a clock-pin slew of 9 to 227 ps, and their access, setup
and hold tables are flat over that range, so the access time is taken from
the view at any slew inside it. A bar of 100 ps keeps the pins well inside the
characterized range, with margin for the slow corner and for views
characterized at real corners. Run R17 reads 80.5 ps at TT at an SRAM clock
pin, and R17s 80.3 ps. The project's clock check (``make metrics``) compares
the worst slew over every pin of the tree, SRAM clock pins included, with the
60 ps bar at TT and prints the result as information only, so these figures
appear there as over 60 ps. It does not judge the 100 ps bar.

6.7 Power and IR drop
---------------------

The static IR drop is limited to 3% per rail, all of it the block's own,
because the block is one flat level. Sign-off adds the macro assumptions (3 mW
per context bank, 1.5 mW per history bank) to the abstract views' clock-pin
power, 1.345 pJ per edge or about 2.4 mW per free-running pin at 900 MHz. The
macro loads are listed in the following table.

=================== ========== ============== ============= =================
Macro               Assumption Clock pins     Total, free   Per 1,000 um2
=================== ========== ============== ============= =================
history bank (8)    1.5 mW     2 x 2.4 mW     6.3 mW        22 mW
context bank (4)    3 mW       1 x 2.4 mW     5.4 mW        1.9 mW
all 12 macros       24 mW      48 mW          72 mW
=================== ========== ============== ============= =================

The history row carries about ten times the load density of the store row,
so its clocks are gated per access and the grid over it is denser. These are
estimates on abstract models, and the logic's own power comes from the
workload run on the final netlist.

7. Clocks and Resets
====================

7.1 Clocks and modes
--------------------

The core clock ``clk`` runs at 900 MHz and the APB clock ``pclk`` at 200 MHz,
asynchronous to it. In the ``func`` mode ``scan_mode`` and ``scan_en`` are 0.
In the ``shift`` mode ``scan_mode`` is 1, and both clocks run at 100 MHz from
their ports. Paths between the clocks are timed as single-cycle paths in
that mode, so the tester must drive both clocks with one waveform.

The ``shift`` constraints leave ``scan_en`` free, so that it is timed against
both clocks at every scan flop and clock gate, and capture at 100 MHz is timed
as well. Every clock gate is open while ``scan_en`` is 1. A gate whose test
enable is held at 1 by case analysis passes no clock edge in OpenSTA, which
would leave the registers behind it untimed in the flow.

Commands cross from the APB side to the core, and counter snapshots and
interrupt events from the core to the APB side, on four-phase request and
acknowledge handshakes with two-flop synchronizers (``bit_sync``). A request
that falls because its sender was reset causes no action. In the ``func``
mode crossing paths are bounded by ``set_max_delay -ignore_clock_latency`` of
1.0 ns with ``set_false_path -hold``. The reset ports carry the same bound in
both modes. They keep their functional input delay of 500 ps in ``shift`` as
well, because the 3 ns port budget of that mode would not fit inside it.

7.2 Resets
----------

Every flop has a synchronous reset or none, because no ASAP7 scan flop has an
asynchronous one. Each reset is asserted asynchronously at its synchronizer,
released two clock edges after its port rises, and then distributed by a
registered tree of two stages. The units therefore enter reset two edges after
the port falls and leave it four edges after the port rises. ``in_ready``,
``out_valid`` and ``in_credit_valid`` must be low for the whole time that
``rst_n`` is low, so they must be forced low from the core synchronizer's
second stage, which falls with the port. ``in_valid`` and ``out_ready`` are
gated with the same stage on their way into the units, so that the units never
take a transfer that the ports refused. On the APB side ``apb_pready`` and
``apb_irq`` are forced low from the APB synchronizer's second stage, and
``apb_psel`` is gated with it, in the same way. The gates read the second
stage in ``scan_mode`` as well, because the bypassed output would put the
reset ports on combinational paths to outputs in the shift mode.

The minimum lengths of the interface specification (section 7.1) are
explained in the following table. Both clocks must run during a reset.

=========== ===================== ==================================================
Reset       Minimum low time      Made up of
=========== ===================== ==================================================
``rst_n``   16 ``clk`` cycles and four ``clk`` edges for the core's synchronizer
            4 ``pclk`` cycles     and tree, and four ``pclk`` edges for the APB
                                  side's own synchronizer of ``rst_n`` and its
                                  tree, so that the APB side's request is low
                                  before the core's synchronizer of it is released
``presetn`` 4 ``pclk`` cycles and four ``pclk`` edges for the APB side's
            4 ``clk`` cycles      synchronizer and tree, and the core's two-flop
                                  synchronizer, which must see the request fall
=========== ===================== ==================================================

The 16 ``clk`` cycles for ``rst_n`` are the interface specification's figure
and exceed the four edges of the core's own path.

A core reset alone also clears the APB side's command, snapshot and
core-status registers, and an APB reset alone leaves the core decompressing.
In neither case does a command run twice or unasked. The interface
specification (section 7.2) gives the behaviour at the ports.

8. Test Modes
=============

Scan replaces every flop except both stages of each reset synchronizer, because
``DFFASRHQNx1`` has no scan pins. In ``scan_mode`` each synchronizer's output
to its reset tree is bypassed from its reset port, so the resets are
controlled from the pins. The port gates of section 7.2 keep the second stage.
The platform bars the scan flops (``SDFH*``, ``SDFL*``) by default, and the
flow allows them for scan insertion. Every scan flop of the kit has only an
inverted output, so the chains invert at each flop.

There are 8 chains (``SCAN_CHAINS``). Flops are assigned to chains by
location within each clock domain at placement, and each chain is ordered
along the clock tree at the clock-tree stage, so that a link rarely joins
two clock leaves. Chains 0 to 6 are clocked by ``clk`` and chain 7 by ``pclk``. In the
RTL ``scan_out`` is tied low and ``scan_in`` is unread, and the flow stitches
the chains. Clock gates take ``scan_en`` as their test enable, so they are open
during shift. The SRAMs have no test logic of their own.

No chain crosses from one clock to the other, so no lockup latch is needed.
Within a chain the hold of each link is repaired like any other path, in both
the ``func`` constraints (with ``scan_en`` free) and the ``shift`` ones. A
chain never ends on a flop that is fed from the other clock, such as a
synchronizer's first stage, because ``scan_out`` would then be timed across
the crossing.

9. Stateless Revision
=====================

A later revision adds stateless packets, in which the reserved ingress bit
makes the engine start from an empty history instead of restoring the
context's own. It is built as a functional ECO on the routed base, with the
macros, the clock tree and the placement frozen apart from up to 300 added or
moved cells. New flops join existing clock leaves and scan chains.

The base revision carries what the change needs, so that it stays at about 120
gates and four flops. Every queue slot and the ingress register keep the
stateless bit with the SOP beat until assignment. Assignment already has the
rejection path to the engines and the load of an empty history that a context
reset uses. Space is kept beside each copy engine's offset check and the swap
sequencer's control (section 5.4).

In the stateless revision the rejection is replaced. The behaviour at the
ports is specified in the interface specification (section 9), and the
internal signals in the microarchitecture document (section 5). The dispatcher
routes a stateless packet like any other and loads the chosen engine with an
empty history (pointer 0, full clear), as it does after a context reset, so
the existing offset check flags any offset that reaches before the packet's
start. Each slot of the swap sequencer's request queue, one per engine, gains
a restore flag. An exchange that brings in an empty history saves the old one
but reads no store word and writes no history pair. These four flags are the
revision's four flops. The engines keep their reject input, held low, so their
logic is unchanged, and the change lands in the dispatcher and the swap
sequencer rather than beside the copy engines. The history that the engine
then holds belongs to that context alone. The revision is proven equivalent to
its changed RTL and signed off again to the same limits, and both revisions
ship.

10. RTL Freeze
==============

The RTL of the base revision is frozen at commit ``a097e17``. Its last change
counts a flush when the engine takes the abort, after the bench's protocol run
found a packet counted both as a flush and as a decode error. From the freeze
on, a change to ``rtl/`` needs a reason from a report, a review finding or a
failing test, and that reason is written in its commit message. The benches,
constraints and flow may still change.

11. Spare Cells
===============

11.1 Purpose
------------

From release 1.1 the base revision carries groups of idle spare cells over
the logic, so that a later fix can be made by rewiring alone. Every cell and
fill cell then stays in its place and only wires and vias change, which the
change's sign-off checks with the base layers frozen. Release 1.0 has no
spares. The stateless revision is built on the new base, so both revisions
carry the same groups. The spare stage (``make spares``) adds them to the
legal placement, before the clock tree.

11.2 Group
----------

Each group holds the cells listed in the following table, with the kind of
fix that each serves. Every output is left open.

========= ======================== ===== ==================================================
Kind      Cell                     Count Fix served
========= ======================== ===== ==================================================
``inv``   ``INVx2_ASAP7_75t_L``    2     a gate in a decode
``nand2`` ``NAND2x1_ASAP7_75t_L``  2     a gate in a decode
``nor2``  ``NOR2x1_ASAP7_75t_L``   2     a gate in a decode
``and2``  ``AND2x2_ASAP7_75t_L``   1     a gate in a decode
``or2``   ``OR2x2_ASAP7_75t_L``    1     a gate in a decode
``aoi22`` ``AOI22x1_ASAP7_75t_L``  1     a gate in a decode
``oai22`` ``OAI22x1_ASAP7_75t_L``  1     a gate in a decode
``xor2``  ``XOR2x1_ASAP7_75t_L``   1     a gate in a decode
``buf``   ``BUFx4_ASAP7_75t_L``    1     a drive or slew fix
``hold``  ``HB4xp67_ASAP7_75t_L``  2     a hold fix at an SRAM input
``flop``  ``SDFHx1_ASAP7_75t_L``   1     a register bit
``icg``   ``ICGx2_ASAP7_75t_SL``   1     an enable or a new gated branch, in every second
                                         group (groups with an even number)
``tielo`` ``TIELOx1_ASAP7_75t_L``  1     tie-off of every input of the group
========= ======================== ===== ==================================================

An SRAM input can lack about 35 ps of hold at FF, while a pair of inverters
gives only about 12 ps, so each group holds two ``HB4xp67`` (section 4). The
clock gate is SLVT, because the gates of the tree are SLVT and a metal change
cannot swap a threshold voltage. A group takes 6.75 um of row with its 16
cells, or 7.78 um with 17 cells when it holds a clock gate.

11.3 Grid and count
-------------------

Fixes are expected in the units listed in the table below, and each of them
must have groups within about 15 um of its cells. The groups therefore sit on
a grid of 14 x 10 points at 15.37 x 14.26 um over the core, and every point
that lies over a row of logic gets a group. Points over a macro, a pin channel
or a macro channel get none. A cell is then at most half a grid cell's
diagonal (10.5 um) from the nearest point, and a little farther from a group
beside a macro or a channel. Of the 140 points, 84 qualify: 48 in the
south band, 18 in the west gap, 12 in the middle gap and 6 in the east gap of
the north band. That gives 84 groups, 42 of them with a clock gate.

The spare stage measures, for each unit, the share of its cells whose nearest
group point lies within 15 um, and fails below 95%. The spare stage of run
R18 (placement) reads the figures listed in the following table.

=================== ================ ====== ========= ========
Unit                Region           Cells  Within    Farthest
                                            15 um     (um)
=================== ================ ====== ========= ========
ingress dispatcher  west gap         13,011 100.0%    10.5
bit parser 0        engine column 0  2,245  100.0%    10.3
bit parser 1        engine column 1  2,246  100.0%    10.2
bit parser 2        engine column 2  2,258  100.0%    10.3
bit parser 3        engine column 3  2,275  100.0%    10.4
copy engine 0       engine column 0  3,253  100.0%    10.5
copy engine 1       engine column 1  3,240  100.0%    10.4
copy engine 2       engine column 2  3,236  100.0%    10.4
copy engine 3       engine column 3  3,351  100.0%    10.4
swap sequencer      middle gap       3,921  100.0%    10.8
egress merger       east gap         805    100.0%    10.2
APB registers       south centre     2,250  100.0%    10.3
=================== ================ ====== ========= ========

The cell counts here include the buffers that placement repair put inside
each unit's hierarchy, so they exceed the logic counts of section 2.1.

In the same run the 84 groups hold 1,386 cells and 164.7 um2, which is 1.85%
of the core's cell area. Region densities count the spares and must stay within 70%
(section 5.4).

11.4 Placement
--------------

The spare stage runs on the legal placement. It places the cells of each
group, widest first, at the free sites nearest the group's point, and fails if
a cell finds no site within 6 um of it (x and y distances summed). The rows
that global placement keeps free for the tree's gate copies and hold cells
(every sixth row of the west gap and every fifth of the middle gap) are not
used, and neither are the pin channels and macro channels.

Every spare is FIXED. The combinational spares, the tie cells and the tie
nets are also ``dont_touch``. The spare flops and clock gates are not, because
a ``dont_touch`` flop stops the tree builder (ODB-0370). With a tied clock pin
and an open output they are on no clock net and no timing path, so repair and
resizing leave them alone.

11.5 Tie-offs and names
-----------------------

One ``TIELOx1`` per group drives a tie net that reaches every input of the
group, clock pins, scan inputs and scan enables included. A spare flop or
clock gate therefore loads no clock net and draws no clock power, and no
spare flop is on a scan chain. A group draws only leakage.

The names that the spare stage gives are listed in the following table, with
group 7 as the example.

============================ ========================== ==========================
Object                       Pattern                    Example
============================ ========================== ==========================
spare cell                   ``spare_gNN_<kind><i>``    ``spare_g07_nand21``
tie cell                     ``spare_gNN_tielo``        ``spare_g07_tielo``
tie net                      ``spare_gNN_lo``           ``spare_g07_lo``
============================ ========================== ==========================

The index ``i`` counts from 0 within the kind, so ``spare_g07_nand21`` is the
second NAND2 of group 7. A change can thus find the nearest idle cell of a
kind by query. A change that puts a spare to use renames it, so every cell
whose name begins with ``spare_`` stays idle. A ``spare_`` cell with an input
off its group's tie net, or with a load on its output, is a fault. The flow
stages and the project's own checks that count flops or clock gates (scan
reorder, the tree stage's gate loops, the floorplan and scan check, scan
shift) must leave idle spares out and fail on such a fault.

11.6 Use in a metal change
--------------------------

A metal change rewires the spares that it takes from their tie net to the
logic and connects their outputs. A spare flop's clock pin goes to the nearest
leaf net of the right clock gate, and its scan input, scan enable and output
join the local chain between two neighbouring flops of that chain. The chain
then holds one flop more, and so one more inversion (section 8). A spare clock
gate is connected to a leaf net in the same way, with its test enable on
``scan_en``. After such a change the project's own skew check
(``make metrics``) and the scan shift simulation (``make scan-shift``) are run
again.

11.7 Cell counts
----------------

Cell counts are reported with and without spares, and the spares are not part
of the planned size of section 2.1. The figures of run R18 are listed in the
following table. The counts leave out well taps, end caps and fill.

========================= ===================== ===========
Figure                    After the spare stage Routed
========================= ===================== ===========
cells without spares      56,707                see run R18
spare cells               1,386                 see run R18
cells with spares         58,093                see run R18
worst region density      see run R18           see run R18
========================= ===================== ===========

The spares move the placed cell count by about 2%, so the sign-off record of
release 1.1 is made anew.
