.. ===========================================================================
.. design_review.rst : faults found in the plan and their cover
.. ===========================================================================

=========================
lzs_decomp Design Review
=========================

1. Findings
===========

The plan was reviewed before design work, and each fault that the review could
show with a failing case was fixed in the plan. Findings 1 to 10 and the minor
findings 11.1 to 11.8 are those of the design review of the plan. Findings 12
to 15 were found by a second reading of the plan. Findings 16 to 20 and the
minor findings 21.1 to 21.5 are those of the review of the spare cells that
release 1.1 adds to the plan (*lzs_decomp Block Specification*, section 11).
Bench runs are named ``test=NAME``. ``make model`` runs the messages model and
the dispatcher pipeline model of the context protocol. Flow runs are named by
their stage and report, and a run that has not been made yet is marked
planned.

The status of each finding is one of: open, covered by a run and passing, or
covered by a run and failing. The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 26 20 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - 1
     - **Phantom command after a reset of one domain.** With toggle
       handshakes, an APB reset alone returns the request to 0 while the
       acknowledge stays 1, and the core takes the difference as a new command
       read from the cleared command register. A core reset alone makes the
       core repeat the last command.
     - serious
     - Four-phase handshakes. A core reset also clears the APB side's request
       and command registers. Each reset lasts long enough for the other
       domain's synchronizers.
     - ``test=reset_core``, ``test=reset_apb``, ``test=reset_both``, each
       reset in every cycle of a command and of a snapshot handshake
     - covered by ``test=reset_core``, ``test=reset_apb`` and ``test=reset_both``, passing
   * - 2
     - **Broken framing hangs a context or an engine.** A non-SOP beat at the
       head of an idle context's queue never leaves, and its credit is never
       returned. A packet that loses its EOP beat holds its engine, and four
       such packets stop the block.
     - serious
     - Framing check at the queue head: a stray beat is dropped and counted,
       a new SOP ends the open packet with ``out_error``, an EOP beat without
       an end marker ends it with ``out_error``. The rest of a packet that
       ended early is dropped with its credits returned (by the dispatcher
       since finding 13). A beat sent without a credit is dropped and counted.
     - ``test=framing``, each case on several contexts, then traffic on all
       16 contexts with every credit returned, and ``make model``
     - covered by ``test=framing``, passing
   * - 3
     - **Egress cannot carry partial or empty beats.** If only the last beat
       may be short, a 2-byte match followed by literals waits for a full
       beat and leaves in cycle 12. A packet of only an end marker, or with an
       error at its first token, has no byte to carry ``out_eop``, so its
       context never drains.
     - serious
     - An egress beat may carry fewer than 8 bytes anywhere, and 0 bytes with
       ``out_eop``. The packer sends a match's first bytes at once.
     - ``test=latency``, and ``test=framing`` with empty packets and first-token
       errors
     - covered by ``test=latency`` and ``test=framing``, passing
   * - 4
     - **A packet's first beat misses the latency bound.** The SOP beat passes
       the queue and a 4-cycle assignment, so a match in it leaves in cycle
       10, and about cycle 142 after an exchange.
     - serious
     - The bound counts from the end of assignment and of any exchange. A
       context whose history is in an idle engine is assigned in the cycle
       its SOP beat arrives, through the bypass.
     - ``test=latency``, with matches in the SOP beat of a resident context
     - covered by ``test=latency``, passing (138 probes at 6 cycles)
   * - 5
     - **Forwarding covers one output cycle, the SRAM write lags two.** In
       "ababab" the match of offset 2 reads 'a' at the edge where it is
       written, while the output register holds only 'b'. A match of offset
       16 and length 32 copies 8 stale bytes.
     - serious
     - Every source byte that the SRAMs cannot return at the read's edge is
       forwarded from the last two output cycles. The SRAM model returns old
       data at a same-edge read and write.
     - ``test=hazards`` ("ababab", "abcabc", offset 16 length 32, offset 9
       after an 8-byte match), and ``test=random`` with short offsets
     - covered by ``test=hazards`` and ``test=random``, passing
   * - 6
     - **The history's write position is lost after 2 KB.** After 2,304
       bytes the newest byte is at position 255, but a fill level saturated at
       2048 puts it at 2047 after a restore. A match of offset 1 then copies
       the wrong byte, and later writes overwrite live data. A fill level
       taken at assignment flags every match of a first packet.
     - serious
     - An 11-bit write pointer and a full flag per context, updated with each
       output chunk, and the offset check against the running value.
     - ``test=hazards``, with contexts past 2 KB exchanged out and back and
       offsets across the wrap, and first packets that reach only their own
       output
     - covered by ``test=random``, passing
   * - 7
     - **The stateless ECO cannot see its sideband bit.** The bit comes with
       the SOP beat, which can wait hundreds of cycles in its queue. Dropped at
       the port, it would cost the ECO some 33 queue flops and 60 multiplexers
       in the dispatcher, far beyond 300 cells.
     - serious
     - The base revision carries the bit with every queued SOP beat to
       assignment and rejects such a packet with an empty error beat.
     - ``test=framing`` (rejection in the base revision), and the stateless
       revision's runs ``stateless_offsets``, ``stateless_commands`` and
       ``stateless_random``
     - base revision covered by ``test=apb``, passing; stateless revision
       passing, and its layout edit of R17 (run R17s) adds 81 cells and
       passes sign-off, release bars included
   * - 8
     - **A skipped restore leaves another context's bytes readable.** A
       stateless packet of context 3 on an engine that held context 9 keeps a
       fill level of 2048, so the next stateful packet of context 3 there
       copies context 9's plaintext.
     - serious
     - A stateless packet starts from an empty history (pointer 0, not full),
       so the offset check flags reaches before its start, and the history
       saved after it is its own.
     - the stateless revision's run ``stateless_history``: context 3's
       stateless packet on context 9's engine, then stateful packets of
       context 3 there
     - passing on the patched RTL, and signed off with the revision (run
       R17s)
   * - 9
     - **The engines do not fit in the south band.** Under a full-width store
       row 84 um tall the south band is 47 um. The engines alone fill it to
       75%, 81% with the history channels, while the north band's gaps sit at
       24%.
     - serious
     - All other logic goes into the north band's gaps. The specification
       gives each region's density, and no region may exceed 70% at trial
       placement. A 2 x 2 block of store banks was rejected, because ASAP7
       macros cannot rotate.
     - trial placement, density report per region and congestion map
     - covered by trial placement R05, passing (worst region 64.9%); routed
       in R08 the north-west gap reads 80.7%, and 81.1% at global route of
       R09, failing
   * - 10
     - **Hold cells at the SRAM inputs are not budgeted.** The views need
       50 ps of hold, and a scan flop launches in about 31 ps at FF. Each of
       the 2,216 SRAM inputs lacks about 27 ps plus uncertainty, which the
       platform's cell list fills with 3 to 5 buffers (6,650 to 11,080
       cells).
     - serious
     - The hold cells ``HB1xp67`` to ``HB4xp67`` are allowed for hold repair.
       One per SRAM input is counted in the cell budget and in the channel
       widths.
     - hold at FF after the clock tree, with the hold cells counted per SRAM,
       planned
     - covered by the routed R08: sign-off hold at FF -34.2 ps on 26
       endpoints, and every miss in the sign-off's path report starts at an
       ingress port; 539 hold cells at the SRAM inputs, counted per SRAM by
       ``make regions``
   * - 11.1
     - The 950 ps logic budget of a single-cycle path left out setup and the
       clock-path derate.
     - minor
     - The budget is about 920 ps, and about 760 ps after an SRAM access.
     - setup at SS of the routed block at sign-off
     - covered by the sign-off of the routed R09, failing: -63.0 ps at SS on
       122 endpoints (1.963 ns in all), copy engine to egress (R08: -53.8 ps),
       not yet met
   * - 11.2
     - Sign-off adds the macro power assumptions to the views' clock-pin
       power, so the SRAMs draw about 72 mW rather than 24 mW, and the
       history row is the densest load.
     - minor
     - SRAM clocks are gated per access, and the grid over the history row is
       denser.
     - static IR drop of the routed block at sign-off
     - covered by the sign-off of the routed R08, passing: 1.37% on VSS and
       0.87% on VDD (limit 3%), worst at history banks; not run on R09, where
       the check stopped on the port buffer names
   * - 11.3
     - Sign-off's ``utilisation_pct`` counts the macros and reads about 77%
       for the planned 52%.
     - minor
     - The project's own script measures utilization without the macros.
     - trial placement, density report per region
     - covered by the floorplan check on R03, passing (52.06%)
   * - 11.4
     - Port registers spread over four engines break the skew rule for port
       registers.
     - minor
     - One ingress register at the west edge and one egress register at the
       east edge.
     - ``test=latency``, and port register skew at sign-off
     - covered by ``test=latency`` and the sign-off of the routed R09,
       passing: 51.1 ps from the mean ``clk`` arrival at SS (limit 55.6 ps);
       R08 failed with 144.7 ps
   * - 11.5
     - The reset synchronizer's flop has no scan pins, so it cannot join a
       chain.
     - minor
     - Both stages of each reset synchronizer stay out of scan and are
       bypassed in ``scan_mode``.
     - scan shift simulation through every chain, planned
     - covered by the scan chain report of R03, passing
   * - 11.6
     - The upstream's credit counters must be reset with the block.
     - minor
     - They are reset by ``rst_n``, as the integration notes state.
     - ``test=reset_core``, ``test=reset_both``
     - covered by the integration notes and ``test=framing``, passing
   * - 11.7
     - ``scan_en`` also feeds the ``pclk`` chain and gates.
     - minor
     - ``scan_en`` is timed against both clocks in ``shift``.
     - ``shift`` mode timing at sign-off
     - covered by the sign-off of the routed R08, which timed ``shift`` at
       SS, TT and FF: setup passing at every corner, hold failing at TT and
       FF (-34.2 ps at FF) from ``in_ctx[2]``, the ``func`` hold miss at the
       ingress port
   * - 11.8
     - Two credits can fall due in one cycle, and one would be lost.
     - minor
     - Due credits are counted per context and returned round-robin.
     - ``test=framing``, ``test=random``
     - covered by ``test=framing`` and ``test=random``, passing
   * - 12
     - **Initial credits are lost when the upstream leaves reset later.** The
       block returns each context's credits just after its own reset. An
       upstream still in reset misses them and never sends that context's
       beats.
     - serious
     - The block sends no initial credits, and the upstream's counters reset
       to ``CTX_CREDITS`` with ``rst_n``.
     - ``test=reset_core``, ``test=reset_both``, with the upstream released
       after the block, and ``make model``
     - covered by ``test=framing`` (upstream released 12 cycles late), passing
   * - 13
     - **A flush cannot free an engine whose packet has stalled.** After an
       early end the engine discards the rest of the packet and stays busy
       until its EOP beat. If the upstream stops in mid-packet on four
       contexts, every engine is held, and no flush releases one.
     - serious
     - A flush or early end frees the engine at once. A discard flag per
       context drops the rest of the packet through EOP, or until the next
       SOP.
     - ``test=framing`` and ``test=apb``, with four stalled packets, a flush
       and then traffic on other contexts, and ``make model``
     - covered by ``test=apb`` (four stalled packets flushed), passing
   * - 14
     - **A context reset misses or loses to the engine's live pointer.** A
       reset that clears only the table entry misses a history held in an
       idle engine, which the next packet reuses without a reload, and a save
       in flight writes the old pointer back after it. The next packet can
       then copy bytes that the reset should have dropped.
     - serious
     - The reset marks the context. Its next assignment loads an empty history
       wherever the history is, and the mark wins over the live pointer, a
       save in flight and the table entry.
     - ``test=apb``, with a context reset while the history is in the store,
       in an idle engine, in a decoding engine and in an exchange, and the
       dispatcher pipeline model (``make model``)
     - covered by ``test=apb`` (resident, in a swap, saved history), passing
   * - 15
     - **Two credits do not sustain 3.1 tokens per cycle.** With a 14-cycle
       upstream response the credit loop is about 16 cycles. Two credits give
       one beat per 8 cycles against the 7.1 that one engine needs, and the
       workload reaches about 3.04 tokens per cycle.
     - serious
     - ``CTX_CREDITS`` is 3, which gives one beat per 5.3 cycles.
     - ``test=workload``, ``FIGURE tokens_per_cycle`` of at least 3.1 with the
       upstream answering in 14 cycles
     - covered by ``test=workload`` at a 14-cycle response, passing (3.22)
   * - 16
     - **Spare flops off the chains fail the scan checks.** The 84 spare
       ``SDFHx1`` have tied pins and are on no chain. The tree stage's scan
       reorder stops on its count of chained flops, the floorplan and scan
       check fails on scan flops on no chain, and the scan shift simulation
       reports them. Groups placed before stitching would also stop global
       placement's count of flops per clock domain.
     - serious
     - Groups are placed after stitching. Every script that counts scan flops
       leaves out ``spare_*`` flops whose CLK, D, SI and SE are on the group's
       tie net, and fails on a spare on a chain or with an untied input.
     - the floorplan check's self-test with two broken copies (a spare on a
       chain, a spare with SI untied), both failing, and scan shift on the
       rebuilt base
     - the floorplan check's self-test covered, both copies failing (and two
       more copies in scan shift's self-test); the tree stage's scan reorder
       on R18 passed with the 84 spare flops left out; scan shift passed on
       the routed R18 with the spares left out of every chain
   * - 17
     - **The tree stage cannot run with dont_touch spare flops or open spare
       gates.** A ``dont_touch`` spare flop stops the tree builder
       (ODB-0370). The tree script's gate loops read the net on every
       ``ICG*`` output, which is NULL on an open spare gate, so the stage
       stops at the first one.
     - serious
     - Spare flops and clock gates are FIXED and left out of repair, without
       ``dont_touch``. The gate loops skip ``spare_*`` cells and open outputs.
     - the tree stage on a placement with spares, with no ODB-0370 and the
       same count of gate copies as R17 (2,057)
     - covered by the tree stage of R18, passing: 1,386 spares left out of
       the tree, 2,057 gate copies, no ODB-0370
   * - 18
     - **The full rebuild does not fit six hours.** R17 took 299.5 minutes to
       GDS and R17s 194 (route stage 107, local reroute 76). With the base's
       sign-off beside the stateless edit, ``make signoff`` from an empty
       build folder takes about 8.7 hours, and about 6.3 hours even with
       reroutes in one start.
     - serious
     - The ECO stage's reroute of every signal net, and the stateless
       revision's route stage and its restarts, reroute in one start only the
       nets that the change touches and those whose pin access kept wires
       block.
       Six hours stays the aim, and the measured time is recorded.
     - one ``make signoff`` from an empty build folder, with each step's time
       and peak memory
     - open: the release 1.1 stages add up to about 12 hours (README,
       Status). R18's detailed route took 287 minutes with other work beside
       it, most passes after the tenth on markers in engine 2's bit parser.
       The kept reroute (``flow/worker_boundary.tcl``) ran R18's ECO stage
       (136.5 minutes) and R18s's route stage (102 minutes, 0 markers) in one
       start each, but the router's first three passes still sweep the whole
       die. The router's incremental ripup mode, tried on R18s's edit, swept
       at the same rate and stopped with DRT-1231. The whole command has not
       run from an empty build folder
   * - 19
     - **A sign-off beside a route does not fit in 47 GB.** Detailed routes
       peak at 27 to 30 GB. The first route of R17s was stopped by the kernel
       for want of memory at its 43rd pass while a sign-off of the base ran
       beside it.
     - serious
     - Sign-off runs only beside steps that do not route.
     - the same ``make signoff`` run, with peak memory per step
     - covered: in R18's ``make signoff`` the sign-off (14.3 GB peak) ran
       beside the stateless edit (2.9 GB) only. In the ``--record`` run the
       two sign-offs (15.0 and 16.4 GB) ran with no route beside them; R18s's
       route (28.7 GB peak) ran by ``make eco-layout`` before it, with only
       small jobs beside it
   * - 20
     - **The stateless revision's frozen exceptions will not match a rebuilt
       base.** The exceptions name ``u_ingress.place5035``, a repair buffer of
       the base that the edit removes. A rebuild renames such buffers, and a
       ``make signoff`` from a clean clone failed on exactly this after a
       whole run.
     - serious
     - The edit compares the cells that it removes with the exceptions and
       stops before routing on a difference. The list is renewed with its
       reason for release 1.1.
     - the edit on R17 with ``place5035`` taken out of the exceptions, which
       must stop before routing
     - covered on R18's routed database (R17's was not at hand): with
       ``u_ingress.place5035`` taken out of the list, the edit stopped before
       writing its database ("removed cells not in [frozen] except:
       u_ingress.place5035"); with the full list, all five exceptions
       matched, since R18's placement repair gave the buffer the same name
   * - 21.1
     - A group takes about 6 um of row, so 70 to 100 groups are 1.3 to 1.9% of
       the cell area, not 1%.
     - minor
     - Region densities count the spares, which add about 0.8 points per grid
       cell, and stay within 70%.
     - the spare stage's area share, and the region densities with spares
     - covered by R18: the spare stage's 84 groups are 1.85% of the cell
       area, and the routed region densities with spares reach 67.1% at
       worst (north-west gap, 36.1 um2 of spares), every region within 70%
   * - 21.2
     - The freest sites after global placement are the rows kept for the
       tree's gate copies and hold cells.
     - minor
     - Groups are placed after legalization and outside those rows.
     - the spare stage, the tree stage and hold repair on the same placement
     - spare and tree stages of R18 completed; hold repair open: R18
   * - 21.3
     - The tree's clock gates are SLVT, and a metal change cannot swap a
       threshold voltage.
     - minor
     - The spare clock gate is the tree's own kind, ``ICGx2_ASAP7_75t_SL``.
     - the spare stage's mix
     - covered by the spare stage of R18: 42 of the 84 groups hold the gate
   * - 21.4
     - The mix had no hold cell. An SRAM input can lack about 35 ps of hold at
       FF, and a pair of inverters gives only about 12 ps.
     - minor
     - Two ``HB4xp67`` per group.
     - the spare stage's mix
     - covered by the spare stage of R18: 168 hold cells in 84 groups
   * - 21.5
     - The spares move the placed cell count by about 2%, at the edge of the
       sign-off record's tolerance.
     - minor
     - Release 1.1 is recorded anew.
     - the sign-off record of release 1.1
     - open: R18

2. Surviving Mutants
====================

The sign-off's mutant check leaves one survivor in the base revision's draw
(mutant 18): the copy engine's extension-take term with ``live & copy_active``
stuck at 1. The stateless revision draws the same term (mutant 17 there), and
its patch leaves the copy engine unchanged. A proof on the copy engine alone
shows that the mutant and the RTL drive the same outputs in every cycle after
a reset, for any inputs, except the SRAM address, data and mask pins while
their enable is low. ``make proof-mutant18`` runs it (SBY, ``abc pdr``, 24.5
minutes on one thread) after a self-test on a variant with the term stuck at
0, which must fail. It runs outside CI because of its length.

The stateless revision's draw leaves a second survivor (mutant 20): in the
dispatcher's choice of an engine without a history, the priority chain's term
after engine 1 loses engine 0's unowned bit. The choice then differs only when
engine 0 is unowned while engine 1 is owned. In the patched revision an engine
becomes busy only through its own context or as the chosen victim, which
takes ownership, so engines are owned in index order and an unowned engine is
idle, and that state never occurs. The base revision reaches it through the
reject of a stateless packet, which uses the victim without taking ownership,
and its bench kills the same mutant in run ``apb``. ``make proof-mutant20``
proves the RTL and the mutant output-equivalent on the patched RTL, with the
ownership order asserted alongside (SBY, ``abc scorr`` then ``pdr``, 89 s),
after a self-test on a variant that drops the bit from the chain's first term,
which must fail.
