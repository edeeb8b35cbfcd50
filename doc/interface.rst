.. ===========================================================================
.. interface.rst : ports, registers and transfer rules
.. ===========================================================================

===================================
lzs_decomp Interface Specification
===================================

1. Overview
===========

``lzs_decomp`` accepts compressed packets of up to 16 contexts on a 64-bit
ingress stream and delivers their decompressed bytes on a 64-bit egress stream.
Each context keeps a 2 KB LZS history that persists across its packets. The
block is configured and observed through an APB3 slave on its own clock. This
document defines everything that is visible at the ports and registers, with
the outcome wherever two requests can meet on one address or resource.

The block parameters are listed in the following table.

============== ======= ==================================================
Parameter      Value   Meaning
============== ======= ==================================================
NUM_ENGINES    4       decompression engines
CTX_CREDITS    3       ingress beat slots (credits) per context
SCAN_CHAINS    8       scan chains (0 to 6 on ``clk``, 7 on ``pclk``)
============== ======= ==================================================

2. Ports
========

All ports except the clocks, the resets and the static test controls are
synchronous to the clock named in the table. Pins are placed on the edges in
the order of this table, bits in ascending order, from south to north on the
west and east edges and from west to east on the south edge.

========================= ===== ===== ===== ====== ====================================================
Port                      Dir   Width Clock Edge   Function
========================= ===== ===== ===== ====== ====================================================
``in_valid``              in    1     clk   west   ingress beat valid
``in_ready``              out   1     clk   west   ingress ready, low only in reset
``in_data``               in    64    clk   west   compressed bytes, byte 0 in bits 7:0, first on the wire
``in_ctx``                in    4     clk   west   context of the beat
``in_sop``                in    1     clk   west   first beat of a packet
``in_eop``                in    1     clk   west   last beat of a packet
``in_bytes``              in    4     clk   west   valid bytes in the beat, 1 to 8, read only with ``in_eop``
``in_stateless``          in    1     clk   west   read only with ``in_sop``, tie low in the base revision (section 9)
``in_credit_valid``       out   1     clk   west   returns one credit
``in_credit_ctx``         out   4     clk   west   context of the returned credit
``out_valid``             out   1     clk   east   egress beat valid
``out_ready``             in    1     clk   east   egress ready
``out_data``              out   64    clk   east   decompressed bytes, byte 0 in bits 7:0
``out_ctx``               out   4     clk   east   context of the beat
``out_sop``               out   1     clk   east   first beat of a packet
``out_eop``               out   1     clk   east   last beat of a packet
``out_bytes``             out   4     clk   east   valid bytes in the beat, 0 to 8
``out_error``             out   1     clk   east   with ``out_eop``: the packet ended in error
``apb_psel``              in    1     pclk  south  APB3 select
``apb_penable``           in    1     pclk  south  APB3 enable
``apb_pwrite``            in    1     pclk  south  APB3 write
``apb_paddr``             in    12    pclk  south  APB3 byte address, bits 1:0 ignored
``apb_pwdata``            in    32    pclk  south  APB3 write data
``apb_prdata``            out   32    pclk  south  APB3 read data
``apb_pready``            out   1     pclk  south  APB3 ready
``apb_pslverr``           out   1     pclk  south  APB3 error
``apb_irq``               out   1     pclk  south  level interrupt, active high
``scan_mode``             in    1     none  south  test mode, 0 in functional use
``scan_en``               in    1     none  south  scan shift enable, 0 in functional use
``scan_in``               in    8     mixed south  scan chain inputs
``scan_out``              out   8     mixed south  scan chain outputs
``clk``                   in    1     \-    south  core clock, 900 MHz
``rst_n``                 in    1     \-    south  core reset, active low, asserted asynchronously
``pclk``                  in    1     \-    south  APB clock, 200 MHz, asynchronous to ``clk``
``presetn``               in    1     \-    south  APB reset, active low, asserted asynchronously
========================= ===== ===== ===== ====== ====================================================

3. Compressed Data Format
=========================

3.1 Tokens
----------

Each packet is an LZS stream with a 2 KB window. Bits are taken most
significant first from each byte, and bytes in order of arrival. The tokens
are listed in the following table.

=================== ============================================= ===========================
Token               Bits                                          Meaning
=================== ============================================= ===========================
literal             ``0`` b7..b0                                  one byte
match, short offset ``1 1`` o6..o0, length code                   offset 1 to 127
match, long offset  ``1 0`` o10..o0, length code                  offset 1 to 2047
end marker          ``1 1 0000000``                               end of a block
=================== ============================================= ===========================

The length code is ``00`` (2), ``01`` (3), ``10`` (4), ``1100`` (5),
``1101`` (6), ``1110`` (7), or ``1111`` followed by nibbles. A nibble N below
15 ends the code with length 8 + N plus 15 for every earlier nibble of 15. So
``1111 0000`` is 8, ``1111 1111 0000`` is 23, and ``1111 1111 1111 0011`` is 41.

After an end marker the remaining bits of its byte are padding and are ignored.
Decoding continues with the next byte if the packet holds more data.

3.2 History and offsets
-----------------------

Each context owns a history of 2048 bytes with an 11-bit write pointer and a
full flag. Every output byte is written at the pointer, which then advances
modulo 2048, and the full flag is set when the pointer wraps. After ``rst_n``
and after a context reset the pointer is 0 and full is clear. A match of
offset D copies bytes starting D bytes behind the pointer, one byte at a time,
so a match may overlap its own output (offset 1 repeats the last byte). The
fill level is 2048 when full is set, else the pointer. A match whose offset is
above the fill level is a decode error, and so is a long offset of 0.

3.3 End of a packet
-------------------

A packet ends well only if its last token is an end marker and its data ends at
the byte boundary that follows that marker. Otherwise it ends with a decode
error: an offset error, a token cut off by the end of the data, or data that
ends without an end marker. On a decode error the packet's output is exactly
the bytes of every complete token before the failing one, and these bytes stay
in the history. A match whose length code is cut off gives no bytes, however
long its length had grown. A length code holds at most 2^32 - 1 nibbles of
15, so a match is at most 15 x 2^32 + 7 bytes long. Such a code alone takes
over 2 GiB of packet data.

4. Ingress
==========

4.1 Handshake
-------------

A beat is transferred on a rising ``clk`` edge with ``in_valid`` and
``in_ready`` both high. ``in_ready`` is low while ``rst_n`` is low and for
the cycles of the reset tree after it rises (section 7), and high
otherwise. The block never holds back a beat in any other case, because
credits pace the traffic.

Beats of different packets and contexts may be interleaved freely. Within a
context, beats must arrive in packet order. Every beat but a packet's last
carries 8 bytes. The last beat carries ``in_bytes`` bytes in its low bytes,
and its upper bytes are ignored.

4.2 Credits
-----------

Each context owns CTX_CREDITS beat slots in the ingress queue. The upstream
keeps one credit counter per context. Its counters are reset by ``rst_n`` to
CTX_CREDITS, and the block sends no credits after reset. The upstream may send
a beat of context c only while its counter for c is above zero, and decrements
it for each beat sent. A pulse of ``in_credit_valid`` returns one credit for
context ``in_credit_ctx``.

A credit falls due when its beat leaves the context's queue for an engine,
bypasses the queue, or is dropped by the framing check or the discard rule.
Due credits are counted per context and returned one per cycle, round-robin
over the contexts. A beat that arrives while all the context's slots are full
was sent without a credit. It is dropped, counted in ``CNT_OVERFLOW``, raises
``IRQ_STATUS.OVERFLOW``, and returns no credit.

The upstream should answer a credit within 14 cycles, measured from
``in_credit_valid`` to the beat at ``in_valid``. The credit loop is then about
16 cycles, and three slots keep one engine fed at one beat per 5.3 cycles
against the 7.1 that decoding needs at 9 bits per literal token and 64 bits
per beat.

4.3 Framing
-----------

Beats are checked at the head of their context's queue. A packet is in
progress from its assignment until its EOP beat has gone to its engine, or
until it ends early. A packet whose SOP beat waits unassigned at the head of
its queue is not yet in progress. A packet ended early by framing keeps in
the history exactly the bytes that it delivered at the egress port, as for a
flush (section 6.3). The outcomes are listed in the following table.

============================================== ===========================================================
Case                                           Outcome
============================================== ===========================================================
beat without ``in_sop``, no packet in progress dropped, credit returned, ``CNT_FRAMING`` +1, IRQ FRAMING
``in_sop`` beat while a packet is in progress  that packet ends with ``out_error`` (``CNT_FRAMING`` +1,
                                               IRQ FRAMING), then the new packet waits for assignment
``in_eop`` beat with ``in_bytes`` 0 or above 8 the beat's bytes are not decoded and the packet ends with
                                               ``out_error`` as if its data had ended before that beat,
                                               ``CNT_FRAMING`` +1, IRQ FRAMING, not counted as a
                                               decode error
``in_sop`` beat with ``in_stateless`` set      the packet is rejected: its beats are dropped through EOP,
                                               it ends with ``out_error`` and no bytes, ``CNT_FRAMING`` +1,
                                               IRQ FRAMING, no history moves, and a pending context
                                               reset stays pending (base revision only, section 9)
beats of a packet that ended early             dropped through its EOP beat, or until the next SOP beat
============================================== ===========================================================

A single beat with both ``in_sop`` and ``in_eop`` is a whole packet. Every EOP
beat with ``in_bytes`` 0 or above 8 that reaches the head of its queue is
counted in ``CNT_FRAMING``, also when it is dropped there, and no beat is
counted more than once for its own fault. The count of an ``in_sop`` beat
that arrives while a packet is in progress is that of the packet it ends, so
such a beat that is also a bad EOP beat is counted again at its engine.

4.4 Packet assignment and order
-------------------------------

A packet is assigned to an engine when its SOP beat is at the head of its
context's queue, the context has no packet in progress, and the context's
previous packet has fully left the egress port. The engine that already holds
the context's history is used when it is idle, and while that engine is busy
the context waits for it. Otherwise an idle engine is taken, one without a
history first, else the one least recently assigned a packet (a rejected
packet does not count), and its history is exchanged with the context's
history in the context store (at most 140 cycles). Packets of one context
therefore leave in the order in which they arrived, and packets of different
contexts may overtake each other.

5. Egress
=========

A beat is transferred on a rising ``clk`` edge with ``out_valid`` and
``out_ready`` both high. While ``out_valid`` is high and ``out_ready`` low,
every egress output holds its value.

Each packet produces one or more beats, the first with ``out_sop`` and the
last with ``out_eop``. A beat carries ``out_bytes`` bytes in its low bytes
(upper bytes are zero). A beat may carry fewer than 8 bytes anywhere in a
packet. A beat with ``out_bytes`` 0 occurs only with ``out_eop``, so a packet
that has no output, or whose last byte left in an earlier beat, ends with an
empty beat. ``out_error`` is high only with ``out_eop`` and marks a packet
that ended in a decode error, a framing error, a rejection, a flush or a
context reset. Beat boundaries are chosen by the engine, and only the byte
stream of a packet is specified. An engine sends a beat when it holds 8 bytes,
when the first bytes of a match arrive, when no new byte arrives in a cycle,
and at the end of the packet.

Without back-pressure or contention, the first bytes of a match leave the
egress port at most 6 cycles after the cycle in which the beat that completes
its token is taken at the ingress port (cycle 0), provided the engine has
decoded every earlier token of the packet by then. This holds once the packet
is assigned, and for a packet's SOP beat when the context's history is in an
idle engine.

Packets of one context leave in arrival order. Beats of packets of different
contexts are interleaved.

6. Registers
============

6.1 Access rules
----------------

Registers are 32 bits wide at word addresses. A write to a read-only register
is ignored without ``apb_pslverr``, a read of a write-only field returns 0, and an access to an
address not in the map completes with ``apb_pslverr`` and reads 0. Reserved
bits read 0 and ignore writes. Every access completes with ``apb_pready`` high
in its access phase (no wait states), except from the fall of ``presetn``
until the release of section 7.1, when ``apb_pready`` is low and no access
completes. A read returns the register as it stood at the ``pclk`` edge that
ends its setup phase.

Registers marked "core" reach the ``clk`` domain. While the core is in reset,
an access to a core register completes at once with ``apb_pslverr`` and reads
0, and a write to it is ignored.

6.2 Register map
----------------

The registers are listed in the following table.

======= =============== ===== ===== =========================================================
Offset  Name            Type  Side  Function
======= =============== ===== ===== =========================================================
0x000   ID              RO    APB   0x4C5A_4401
0x004   CONFIG          RO    APB   [3:0] NUM_ENGINES, [7:4] CTX_CREDITS, [12:8] contexts (16)
0x010   CMD             RW    core  [3:0] CTX, [9:8] OP (1 flush, 2 context reset)
0x014   STATUS          RO    APB   [0] CMD_BUSY, [1] SNAP_BUSY, [2] CORE_RESET
0x018   SNAP            WO    core  write with bit 0 set: copy the counters
0x020   CNT_DECODE      RO    core  packets ended by a decode error
0x024   CNT_FRAMING     RO    core  framing errors (section 4.3)
0x028   CNT_OVERFLOW    RO    core  beats dropped for lack of a credit
0x02C   CNT_FLUSH       RO    core  packets ended by a flush or a context reset
0x030   CNT_PACKETS     RO    core  packets whose EOP beat has left the egress port
0x040   IRQ_STATUS      W1C   APB   [0] DECODE, [1] FRAMING, [2] OVERFLOW, [3] CMD_DONE
0x044   IRQ_ENABLE      RW    APB   enables of IRQ_STATUS bits
======= =============== ===== ===== =========================================================

``apb_irq`` is high while any bit of ``IRQ_STATUS`` AND ``IRQ_ENABLE`` is set.

6.3 Commands
------------

A write of ``CMD`` with OP 1 or 2 sets ``STATUS.CMD_BUSY`` and sends the
command to the core. ``CMD_BUSY`` clears, and ``IRQ_STATUS.CMD_DONE`` is set,
once the core has taken the command and the handshake has returned to idle. A
write of ``CMD`` while ``CMD_BUSY`` is set completes with ``apb_pslverr`` and
is ignored. A write with OP 0 or 3 is ignored. Reading ``CMD`` returns the
last command written.

Flush (OP 1) of context c ends c's packet in progress, if any, at once. The
packet's output ends with an ``out_error`` beat, the engine is released, and
the packet's remaining beats are dropped through its EOP beat, or until the
next SOP beat, with their credits returned. A flush of a context with no
packet in progress has no effect on data. Packets queued behind the flushed
one are not affected. The history keeps exactly the bytes that the flushed
packet delivered at the egress port, so the number of bytes that a flushed
packet delivers is free but its bytes are a prefix of its decoded stream.

Context reset (OP 2) of context c does what a flush does, and in addition c's
next packet starts from an empty history, wherever c's history is held when the
command is taken (in the store, in an idle engine, in an engine that is still
decoding, or in a swap).

Commands take effect in the core in the order written. ``CNT_FLUSH``
counts every packet ended by a command.

6.4 Counters
------------

The five counters are 32 bits, count in the core domain, wrap, and clear only
on a core reset. A write of ``SNAP`` with bit 0 set sets ``STATUS.SNAP_BUSY``
and copies all five counters at one core cycle into the APB-side counter
registers, which are what a read returns. ``SNAP_BUSY`` clears once the copy is
visible. A write of ``SNAP`` while ``SNAP_BUSY`` is set completes with
``apb_pslverr`` and is ignored. A core reset and an APB reset clear the
APB-side copies.

Several events can occur in one core cycle, one in each engine and one of each
other kind, and each is counted.
``CNT_DECODE`` counts packets ended by decode errors, including an EOP beat
with no end marker. ``CNT_FRAMING`` counts the cases of section 4.3. A packet
whose data holds an offset error (section 3.2) before an EOP beat with
``in_bytes`` 0 or above 8 is counted once in each, for an offset above the
fill level and for a long offset of 0 alike.

6.5 Interrupt
-------------

``IRQ_STATUS`` bits 0 to 2 are set by events of the core, which are gathered in
the core and sent to the APB side by a handshake, so a bit can be set up to
16 ``pclk`` cycles after its event. Bit 3 is set by the APB side. Writing
1 to a bit clears it. When a set and a clear meet in one cycle, the bit stays
set.

7. Clocks and Resets
====================

7.1 Resets
----------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain, followed by a registered distribution tree of
two stages. The minimum lengths are listed in the following table.

=========== ========================================== ==========================================
Reset       Minimum low time, with both clocks running  Clears
=========== ========================================== ==========================================
``rst_n``   16 ``clk`` cycles and 4 ``pclk`` cycles     the whole core domain, and the APB side's
                                                        command, snapshot and core-status registers
``presetn`` 4 ``pclk`` cycles and 4 ``clk`` cycles      the APB domain
=========== ========================================== ==========================================

The ``rst_n`` length covers the synchronizer and the tree (4 ``clk`` edges),
the ``pclk`` synchronizer that brings the core reset to the APB side, and the
return of both handshakes to idle, with margin for a ``clk`` that starts late.

After ``rst_n`` rises, ``in_ready`` rises within 5 ``clk`` cycles, and a beat
may be sent in the first cycle in which it is high. An APB access may start in
the first ``pclk`` cycle after ``presetn`` rises. It waits with ``apb_pready``
low until the APB side leaves reset, at most 5 ``pclk`` cycles after the
rise.

7.2 A reset of one domain alone
-------------------------------

A core reset alone clears all contexts, histories, queues, engines and
counters. While ``rst_n`` is low, ``in_ready``, ``out_valid`` and
``in_credit_valid`` are low. From the third ``clk`` edge after ``rst_n`` falls
until the end of the reset, APB accesses to core registers complete with
``apb_pslverr``.
``STATUS.CORE_RESET`` reads 1 from within 3 ``pclk`` cycles of the assertion
until 3 ``pclk`` cycles after the release. The APB side's pending command and
snapshot are cancelled, and no command runs because of the reset. A beat that
the upstream had in flight is lost, and the upstream restarts with
CTX_CREDITS credits per context.

An APB reset alone clears the APB registers and leaves the core decompressing.
While ``presetn`` is low, ``apb_pready`` and ``apb_irq`` are low.
A command or snapshot in progress is abandoned by the APB side, and no command
runs twice or unasked. Interrupt events gathered in the core are kept and are
sent after the reset.

7.3 Test modes
--------------

In functional use ``scan_mode`` and ``scan_en`` are 0. In scan shift both are
1, both clocks run at up to 100 MHz from their ports, every clock gate is open,
and the reset synchronizers are bypassed from the reset ports. The chains are
described in the integration notes.

8. Performance
==============

Each engine decodes one token per cycle. For back-to-back 576-byte all-literal
packets, each from a different context, with the upstream answering credits in
14 cycles, the block sustains at least 3.1 tokens per cycle over the four
engines. An exchange of histories takes at most 140 cycles and runs one at a
time.

9. Stateless Revision
=====================

9.1 Revisions
-------------

The block ships in two revisions with the same ports, registers and rules.
They differ only in a packet whose SOP beat carries ``in_stateless``. The base
revision rejects such a packet (section 4.3). The stateless revision decodes
it from an empty history, for peers that reset their compression history with
every packet. Sections 1 to 8 hold for both revisions except where this
section says otherwise, and the ``ID`` register reads the same value in both.

``in_stateless`` is read only on a beat with ``in_sop``, and is ignored on
every other beat in both revisions. It applies to the packet that the SOP
beat starts and to no other. The outcomes for a packet whose SOP beat carries
the bit are listed in the following table.

======================= ============================= ==================================
Item                    Base revision                 Stateless revision
======================= ============================= ==================================
decoding                none                          from an empty history (section 9.2)
output                  one empty ``out_error`` beat  the decoded bytes, ``out_error``
                                                      only on an error of section 3.3
rest of the packet      dropped through its EOP beat  decoded
counters, interrupt     ``CNT_FRAMING`` +1, FRAMING   as for any packet
context's history       unchanged                     replaced by the packet's output
history exchange        none                          as for any packet (section 9.4)
credits                 returned for every beat       returned for every beat
======================= ============================= ==================================

9.2 Empty history
-----------------

A stateless packet starts with the context's write pointer at 0 and its full
flag clear, whatever the context held before. The fill level at each token is
therefore the number of bytes that the packet has written so far, up to 2048
once the pointer wraps and sets the full flag. A match whose offset is above
that count reaches before the packet's first byte and is a decode error
(offset). It is counted in ``CNT_DECODE``, raises ``IRQ_STATUS.DECODE``, and
ends the packet as section 3.3 states. A match whose offset equals the count
copies from the packet's first byte and is valid.

For example, a stateless packet of the literals "ab" followed by a match of
offset 2 and length 4 gives "ababab" without error, whatever the context held.
The same literals followed by a match of offset 3 give "ab" and end with
``out_error``. Every other decode error and every framing rule is the same as
for a packet with history.

9.3 History after a stateless packet
------------------------------------

The history that a stateless packet leaves belongs to its context alone. It
holds the packet's output with the write pointer after its last byte, and the
full flag is set only if the packet wrote 2048 bytes or more. The context's
earlier history is discarded and can never be read again. Neither can any byte
that the engine held for another context before the packet. The next packet of
the context, stateful or stateless, starts from this history, so a later
stateful packet that reaches beyond the stateless packet's output gets a
decode error. The histories of other contexts do not change.

A stateless packet that ends early (decode error, framing error, flush or
context reset) leaves exactly the bytes that it delivered at the egress port,
as any packet does. One that delivered no byte leaves an empty history.

For example, let context 9's history be held by engine 0, and context 3 have a
full history in the store. A stateless packet of context 3 that writes 20
bytes and is assigned to engine 0 leaves context 3 with pointer 20 and full
clear. A following stateful packet of context 3 gets a decode error for any
offset above 20 at its first token, on any engine.

9.4 Assignment and order
------------------------

A stateless packet is assigned by the rules of section 4.4. Its SOP beat waits
at the head of its context's queue until the context has no packet in progress
and the previous packet has fully left the egress port. The chosen engine is
then loaded with the empty history.

The engine that holds the context's history is taken when it is idle, without
an exchange. When the context's history is in a busy engine, that engine is
decoding the context's previous packet, and the stateless packet waits for it
like any other packet of the context. It never takes another engine while the
old history is held, so a history still has exactly one owner. When the
history is in the context store, an idle engine is chosen as in section 4.4
and an exchange is queued. The exchange saves the engine's old history, if it
has one, but does not read the context's stored history, and the packet waits
for its end as a stateful packet does (at most 140 cycles).

The latency bound of section 5 applies to a stateless packet as to a stateful
one, including its SOP beat when the context's history is in an idle engine.
Packets of one context leave in arrival order whatever their stateless bits.

9.5 Flush and context reset
---------------------------

Commands act on stateless packets as section 6.3 states. The cases that
involve a stateless packet of context c are listed in the following table.

=================================================== ===========================================================
Case                                                Outcome
=================================================== ===========================================================
flush of c while its stateless packet is in         the packet ends with ``out_error``, and c's history holds
progress                                            the bytes that it delivered from pointer 0, or is empty if
                                                    it delivered none. The earlier history does not come back
flush of c while no packet of c is in progress and  no effect on data, and the packet is decoded later from an
its stateless SOP beat waits in the queue           empty history
context reset of c before its stateless packet is   the packet starts from an empty history and uses up the
assigned                                            reset, so c's next packet reads the stateless packet's
                                                    output
context reset of c while its stateless packet is    as a flush, and c's next packet starts from an empty history
in progress
context reset of c after its stateless packet       c's next packet starts from an empty history
stateless SOP beat of c queued behind a packet of c the earlier packet ends as section 6.3 states, and the
that a flush or context reset ends                  stateless packet is then assigned
=================================================== ===========================================================

``CNT_FLUSH`` counts a stateless packet ended by a command as it counts any
other.
