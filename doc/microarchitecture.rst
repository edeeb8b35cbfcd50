.. ===========================================================================
.. microarchitecture.rst : units, internal interfaces and pipeline
.. ===========================================================================

================================
lzs_decomp Microarchitecture
================================

1. Units
========

The block is one flat sign-off level built from the units in the following
table. Every unit takes ``clk`` and its own synchronous active-low ``rst_n``
from the reset tree, except where noted.

==================== =================== ===========================================================
Instance             Module              Contents
==================== =================== ===========================================================
u_core_reset         reset_sync          ``rst_n`` synchronizer, bypassed in ``scan_mode``
u_apb_reset          reset_sync          ``presetn`` synchronizer, bypassed in ``scan_mode``
u_ingress            ingress_dispatch    ingress register, queues, framing, credits, context table,
                                         assignment, beat routing
g_engine[e].u_engine lzs_engine          input FIFO, bit parser, copy engine, packer, output FIFO,
                                         history port mux, two history banks
u_parser             bit_parser          window, token decode, bit pointer, end-marker flush
u_copy               copy_engine         token queue, offset check, history read and write,
                                         aligner, forwarding
u_hist_even/odd      history_bank        clock gates and one ``fakeregfile_128x64``
u_swap               swap_sequencer      one exchange at a time, store and history staging
g_store[b].u_store   context_bank        clock gate and one ``fakeram7_256x256``
u_egress             egress_merge        round-robin over engines, egress register and skid
u_regs               apb_regs            APB3 slave, handshakes, counters, interrupt
==================== =================== ===========================================================

Wrappers used inside the units: ``clock_gate`` (one ``ICGx1_ASAP7_75t_R``,
test enable on ``scan_en``), ``bit_sync`` (two-flop synchronizer) and
``reset_sync``.

2. Reset Tree
=============

Each ``reset_sync`` asserts its output asynchronously and releases it two
clock edges after its input rises. In ``scan_mode`` the output is the reset
port itself. The top registers the output twice more, once in a common flop and
then in one flop per unit, and each unit uses that flop's output as a
synchronous reset. Assertion therefore reaches the units two clock edges after
the synchronizer, and release four edges after ``rst_n``.

Because the units see the reset two edges late, the top gates the port
handshakes with each synchronizer's second stage (``gate_rst_n``), which falls
with the port. In the core domain ``in_ready``, ``in_credit_valid`` and
``out_valid`` are ANDed with ``u_core_reset``'s second stage, and so are
``in_valid`` and ``out_ready`` on their way into the units. In the APB domain
``apb_pready`` and ``apb_irq`` are ANDed with ``u_apb_reset``'s second stage,
and so is ``apb_psel``. The gates take the second stage in ``scan_mode`` too,
not the bypassed output, so that no reset port has a combinational path to an
output or into a unit in the test modes.

3. Internal Interfaces
======================

Signals of several engines are packed vectors, engine e in slice e. A bus shared
by all engines carries a per-engine valid.

3.1 Dispatcher to engine
------------------------

The assignment and beat signals are listed in the following table.

================== ===== ===================================================================
Signal             Width Meaning
================== ===== ===================================================================
asg_valid[e]       1     pulse: a packet is assigned to engine e
asg_ctx            4     its context
asg_reject         1     the packet is rejected: send an empty error beat and end
asg_load           1     load the history pointer and full flag below
asg_wptr           11    history write pointer to load
asg_full           1     history full flag to load
asg_swap           1     wait for ``swap_done[e]`` before decoding
beat_valid[e]      1     a beat for engine e
beat_ready[e]      1     engine e can take a beat in this cycle (combinational from its FIFO count)
beat_data          64    beat bytes
beat_bytes         4     valid bytes, 8 unless ``beat_eop``
beat_eop           1     last beat of the packet
beat_bad           1     with ``beat_eop``: ``in_bytes`` was 0 or above 8
abort[e]           1     pulse: end the packet at once with an error (flush, reset, framing)
abort_ack[e]       1     with ``abort[e]``: engine e takes the abort (combinational)
done[e]            1     pulse: the engine has ended its packet and is idle
hist_wptr[e]       11    live history pointer of engine e
hist_full[e]       1     live full flag of engine e
ev_decode[e]       1     pulse: a packet ended with a decode error
================== ===== ===================================================================

``asg_valid`` leaves the dispatcher from a register, because it starts the
engine's parser and copy engine in the same cycle. ``asg_load`` is low with
``asg_reject``. The engine takes an ``abort`` only while it waits for its swap
or decodes, also in the cycle in which it finds its own end, and then ends the
packet with ``out_error`` and no ``ev_decode``. An ``abort`` in the cycle of
``done`` or later is ignored, so ``done`` wins. The dispatcher counts a
command's flush (``ev_flush``) on ``abort_ack`` and not when it takes the
command, because an engine that ends its packet in that cycle ignores the
abort, and the packet is then counted by its own end only. An aborted engine
still waits for ``swap_done`` before its ``done``, because the swap sequencer
owns the history banks from the assignment until then and its enables take
priority on the bank ports.

A beat may arrive in the same cycle as its packet's ``asg_valid``. A packet
is the engine's from ``asg_valid`` until ``done``, including the wait for
``swap_done``, during which its beats fill the input FIFO. The engine drops any
beat that it receives while it has no packet. A packet that ends because of
``beat_bad`` does not pulse ``ev_decode``, because the dispatcher counts it as
a framing error. After
``done[e]`` the dispatcher drops the rest of the packet if its EOP beat has not
yet been sent to the engine. ``hist_wptr`` and ``hist_full`` are stable while
the engine is idle, and the dispatcher copies them into the context table of
the history's old owner at the assignment that evicts it.

3.2 Dispatcher to swap sequencer
--------------------------------

================== ===== ===================================================================
Signal             Width Meaning
================== ===== ===================================================================
swap_valid         1     request an exchange
swap_ready         1     the request queue has room
swap_engine        3     engine index
swap_save          1     save the engine's history to context ``swap_save_ctx``
swap_save_ctx      4     context that owned the engine's history
swap_restore_ctx   4     context whose history is restored into the engine
swap_done[e]       1     pulse to engine e (and the dispatcher): the exchange has finished
================== ===== ===================================================================

Requests are served in order, one at a time. A restore always follows the
save of the same history, because both pass through this one queue.

3.3 Swap sequencer to engines and context banks
-----------------------------------------------

================== ========== ================================================================
Signal             Width      Meaning
================== ========== ================================================================
sw_rd_en[e]        1          read pair ``sw_rd_addr`` of engine e (even and odd word)
sw_rd_addr         7          pair address, shared
sw_rd_data[e]      128        pair read data, odd word in 127:64, one cycle after the read
sw_wr_en[e]        1          write pair ``sw_wr_addr`` of engine e, all bytes
sw_wr_addr         7          pair address, shared
sw_wr_data         128        pair write data, odd word in 127:64, shared
st_ce[b]           1          access context bank b
st_we[b]           1          write (else read)
st_addr[b]         8          word address in bank b
st_wdata[b]        256        write data
st_rdata[b]        256        read data, one cycle after the read
================== ========== ================================================================

Context c is held in bank c mod 4 at words 64 x (c div 4) to 64 x (c div 4) +
63. Store word k of a context holds history bytes 32k to 32k + 31, byte 0 in
bits 7:0, which are pairs 2k and 2k + 1. Pair p holds bytes 16p to 16p + 15, its
even word (bytes 16p to 16p + 7) in history word p of the even bank.

3.4 Engine to egress merger
---------------------------

================== ===== ===================================================================
Signal             Width Meaning
================== ===== ===================================================================
ob_valid[e]        1     output FIFO head valid
ob_ready[e]        1     the merger takes the head in this cycle
ob_data            64    per engine
ob_bytes           4     per engine, 0 to 8
ob_sop, ob_eop     1     per engine
ob_error           1     per engine, with ``ob_eop``
ob_ctx             4     per engine
drain_valid        1     pulse: an EOP beat of context ``drain_ctx`` left the port
drain_ctx          4
================== ===== ===================================================================

``ob_ready`` does not depend on ``out_ready`` in the same cycle: the egress
register has a one-beat skid buffer, so ``out_ready`` is registered.

3.5 Registers to core
---------------------

``cmd_valid`` (pulse), ``cmd_op`` (2 bits) and ``cmd_ctx`` (4 bits) carry a
command from ``apb_regs`` to the dispatcher, which takes it in the same cycle.
Events into ``apb_regs`` are pulses: ``ev_decode[e]``, ``ev_framing``,
``ev_overflow``, ``ev_flush`` and ``ev_packet`` (from ``drain_valid``).

4. Engine
=========

4.1 Bit parser to copy engine
-----------------------------

The parser sends tokens on a valid/ready interface, listed in the following
table.

================== ===== ===================================================================
Signal             Width Meaning
================== ===== ===================================================================
tok_valid          1     token valid
tok_ready          1     copy engine takes the token
tok_kind           2     0 literal, 1 match, 2 length extension, 3 end of packet
tok_literal        8     literal byte
tok_offset         11    match offset, 0 to 2047 (0 only as the reserved long offset)
tok_length         5     match: 2 to 23; extension: nibble 0 to 15
tok_more           1     match or extension: another extension token follows
tok_error          1     end of packet, or offset 0: the packet ends with a decode error
================== ===== ===================================================================

A match token with ``1111`` and a first nibble N below 15 has length 8 + N. A
first nibble of 15 gives length 23 with ``tok_more`` set, and each extension
token adds its nibble, with ``tok_more`` set while the nibble is 15. The parser
detects truncated tokens, a missing end marker and ``beat_bad``, and sends an
end-of-packet token with ``tok_error``. A reserved long offset of 0 leaves as
the parser's last token, a match with offset 0 and ``tok_error``. The copy
engine's offset check flags it as it flags an offset beyond the fill level, so
both end the packet as offset errors. Because the parser releases a
match with an extended length only once its last nibble has arrived, a match
whose length code is cut off by the end of the packet gives no bytes, and the
copy engine can start every match at once and add the extension nibbles while
it copies. With ``beat_bad`` the parser decodes none of
that beat's bits, and the packet ends as if its data had ended before it.

The parser takes beats from the engine's input FIFO (valid, ready, data,
bytes, eop, bad), with a bypass, so that a beat taken at the ingress port in
cycle 0 is in the parser's window at the end of cycle 1. It decodes one token
per cycle from a window of two 64-bit words (up to 84 valid bits), including
the first nibble of an extended length. A match with an extended length is
held in the token register until its last nibble has arrived, and its
nibbles of 15 are counted in 32 bits meanwhile. The parser
checks for each bit position of its two-word window whether a chain of
nibbles of 15 ends within the valid data, so a match whose chain ends in the
window leaves in its decode cycle like a short one. A chain that runs across
beats is released two cycles after its last beat enters, once the parser has
caught up, and is scanned five nibbles per cycle. The extension tokens follow
one per cycle after at most one idle cycle. After an end marker it moves its bit pointer to
the next byte boundary of the packet.

4.2 Copy engine
---------------

The copy engine takes one token per cycle. A literal gives one output byte. A
match gives chunks of up to 8 bytes, one per cycle, until its length is done.
For each chunk it checks the offset against the fill level, reads the 8 source
bytes as one even and one odd history word, and aligns them into its output
register in the next cycle. Source bytes of the two chunks issued just
before, whose writes the SRAMs cannot return at the read's edge, are merged
into the read words by byte lane from the pending write data, and a chunk
whose offset is below 8 repeats its own first lanes. It writes each chunk into
the history, one word in each bank with byte masks, and advances the pointer.
An offset error ends the packet with a decode error. Everything that is written
into the history is also delivered to the packer.

4.3 Pipeline of a match
-----------------------

The cycles of a match without contention are listed in the following table,
counted from the cycle in which its beat is taken at the ingress port.

===== ==================================================================================
Cycle Action
===== ==================================================================================
0     beat taken into the ingress register
1     queue bypass, assignment of a resident packet, FIFO bypass, into the parser window
2     token decoded into the parser's token register
3     offset check, history read issued
4     SRAM data aligned and forwarded into the copy output register
5     packer, output FIFO bypass, merger, into the egress register
6     beat at the egress port
===== ==================================================================================

No other register may be added on this path.

4.4 Flow control inside the engine
----------------------------------

The copy engine issues a chunk only when the packer and the output FIFO can
absorb every chunk in flight, so the two cycles from the read to the output
register never stall. The input FIFO holds 4 beats and the output FIFO 4
beats.

5. Stateless Revision
=====================

The stateless revision is the base RTL with the patch in ``eco/``, which
``make eco-rtl`` applies to a copy. It changes the dispatcher, the swap
sequencer and the wiring between them. The signals whose meaning changes are
listed in the following table.

================== ===== ===================================================================
Signal             Width Meaning in the stateless revision
================== ===== ===================================================================
asg_reject         1     held low, so the engines never see a rejection
asg_load           1     also set for a stateless packet, with ``asg_wptr`` 0 and
                         ``asg_full`` 0, on the queued and on the fast path
swap_restore       1     new, with ``swap_valid``: restore context ``swap_restore_ctx``
                         (else the history banks keep their contents)
================== ===== ===================================================================

A stateless packet is routed like a stateful one. It takes the idle engine
that holds its context's history, waits while that engine is busy, or takes a
victim with an exchange. The dispatcher's clear of the pointer, which a context
reset already uses, gives the empty history. ``swap_restore`` is formed from
the assignment registers that go out with the request (``asg_full`` or any bit
of ``asg_wptr``), so no register is added in the dispatcher. An exchange whose
incoming history is empty therefore skips the restore, which holds after a
context reset and for a context that has never written a byte as well. None of
those bytes can be read, because the loaded pointer is 0 and full is clear.

The swap sequencer keeps the flag in each slot of its request queue (13 bits
instead of 12). Without it, the head exchange reads no store word and writes no
history pair, while the save, the step count and ``swap_done`` stay as they
are, so every exchange still ends in step 133.
