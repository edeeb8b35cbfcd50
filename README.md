# lzs_decomp

`lzs_decomp` is the multichannel LZS decompressor of an access router and VPN
gateway SoC. It decompresses stateful LZS (2 KB window) for 16 contexts whose
histories persist across packets. Compressed beats enter on a 64-bit
credit-paced stream on the west edge, are decoded by four engines at one token
per engine per cycle, and leave as decompressed beats on the east edge. The
block is built in ASAP7 at 900 MHz with 12 SRAMs (8 history banks, 4 context
store banks) and an APB3 slave on its own 200 MHz clock.

![Routed lzs_decomp: four context banks along the north edge, four history pairs under them, engine logic in the south band](runs/r18_routed.png)

The picture is the routed block of run R18 (`runs/r18_spares.rst`):
context banks along the north edge, a history pair per engine under them,
engine logic across the south band, ingress logic in the north-west gap.

## Targets and results

The RTL at this commit carries the mends made after release 1.1: the port
handshakes (`in_ready`, `out_valid`, `in_credit_valid`, `apb_pready`) and
`apb_irq` are low from the fall of their reset, a bad EOP beat dropped at
the head of its queue is counted in `CNT_FRAMING`, and the bit parser counts
length nibbles in 32 bits, so that a match of a million bytes and more comes
out whole (commit `f086c2c`). The port gates read each reset synchronizer's
second stage, which `scan_mode` does not bypass (commit `b3fdcf7`), and the
register block keeps its select while it is itself in reset (commit
`c700f1d`). The base revision of this RTL is run R20
(`runs/r20_gate_stage.rst`), whose figures are given under Status. Its
stateless revision has not been laid out, so the table below still gives
release 1.1's figures (R18 and R18s, the RTL before the mends) unless a row
names R20. On this RTL the sign-off's function groups pass (`signoff run
--only lock,design,bench,coverage,mutants` at `c700f1d`): 3.22 tokens per
cycle in each revision, mutants with the same survivors as before.

The targets are those of the specification. Release 1.1 adds 84 groups of
spare cells (1,386 cells, 1.85% of cell area) to the base, so that the next
fix can be made in metal only (specification section 11, integration notes
section 10). Its base revision is run R18 (`runs/r18_spares.rst`), the RTL
with the decode counter fix and R17's flow with the spare stage, rebuilt
from an empty build folder. Its stateless revision is R18s
(`runs/r18s_stateless_eco.rst`), the unchanged patch edited into R18's
routed database. Every figure below is from R18's or R18s's sign-off
(`make signoff SIGNOFF_ARGS=--release` at commit `3e95b3f`) unless its
row names another: the placement figures from run R05 (commit `69c7f85`),
latency and exchange from the bench and unit bench.

Release 1.1 was not made by one `make signoff` from an empty build folder.
R18's stages were built from an empty build folder by make targets in turn
(its ECO stage three times, for the reroute trials), and `make signoff` at
commit `738514f` wrote its views, ran its own checks and sign-off, and made
the stateless edit. R18s's route, finish and stream stages ran by `make
eco-layout` at commit `4bae623`. `make signoff SIGNOFF_ARGS=--record` at
commit `4c73f32`, and then `SIGNOFF_ARGS=--release` at commit `3e95b3f`
(70 minutes), found every stage of both revisions up to date by content,
checked every view, ran every own check and both sign-off runs, and ended
SIGNOFF PASS for both, the release run with the locked limits and the
record compared (29 and 30 checks). The time that one command
from an empty folder takes is given under Status.

Release 1.0 is commit `3ad6686` (runs R17 and R17s, no spare cells). One
`make signoff SIGNOFF_ARGS=--release` from a clean clone of that commit
passed both sign-off runs when it was made. It has not been rebuilt since.

| target | specification | measured | run |
|---|---|---|---|
| sustained throughput, 576-byte all-literal packets | at least 3.1 tokens per cycle | 3.22 in each revision | bench `test=workload`, R18 and R18s sign-off |
| match latency, port to port | at most 6 cycles | 6 (138 probes) | bench `test=latency` |
| exchange of a 2 KB history | at most 140 cycles | 133 | unit bench `swap_sequencer` |
| core clock at SS, setup at placement | 1.111 ns, WNS no worse than -55 ps | WNS +0.1 ps, TNS 0 | R05 |
| setup at SS, routed (sign-off) | not negative | +9.5 ps in `func`, +109.4 ps in `shift` | R18 |
| hold at TT and FF, routed (sign-off) | not negative | +15.5 ps at TT, +8.1 ps at FF, in `func` and in `shift` | R18 |
| clock insertion at SS | at most 350 ps | 289.6 ps | R18 |
| register skew | within 80 ps at every corner | 36.9 / 23.6 / 22.1 ps at SS / TT / FF | R18 |
| port registers from the mean clock arrival | within 55.6 ps | 21.1 ps | R18 |
| clock-pin slew at TT | at most 60 ps at registers, 100 ps at SRAMs | 41.2 ps at registers, 83.1 ps at an SRAM | R18 |
| data slew | at most 320 ps | none over | R18 |
| buffer at every switching port | every port | pass | R18 |
| utilization by the 52% definition | 52% at the trial netlist; regions at most 70% | 52.06% at R05; 58.30% routed, spares counted | R05, R18 |
| region density | at most 70% | 67.1% in the north-west gap with its spares, every region within it | R18 |
| hold cells at SRAM inputs | about one per input (2,216) | 73 in the budget's count | R18 |
| scan shift through every chain, four-state reset | no mismatch, no X | scan shift and the reset simulation (outputs low from the fall) pass on R20's routed netlist, and the reset simulation on the RTL; on R18 the reset simulation ran on the RTL only, under a check that allowed three edges after the fall | R20, R18 |
| placed cells | about 50,000 planned; corrected to the routed count | 63,831 with spares, 62,445 without (52,249 cells of logic in the sign-off's count) | R18 |
| spare cells | a group within about 15 um of each unit that takes fixes | 84 groups, 1,386 cells, none on a chain or a timing path | R18 |
| SLVT share | at most 28% | 5.83% (5.89% without spares) | R18 |
| global route overflow, detailed route | none | 0 overflow, 0 violations | R18 |
| static IR drop | at most 3% per rail | 1.36% worst rail | R18 |
| DRC deck, LVS (metal traced to pins) | clean | pass, pass | R18 |
| power, workload at TT | not limited | 64.4 mW (SRAMs at model estimates) | R18 |
| gate-level simulation | every run passes | 24 of 24 | R18 |
| coverage of lines and branches | 90% each | 100% and 99.83% | R18 sign-off |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 (the survivor proved output-equivalent, `make proof-mutant18`) | R18 sign-off |
| stateless revision: bench, coverage, mutants | as the base | on the RTL with the fix: every run passes, 3.22 tokens per cycle, 100% / 99.83%, 28 of 30 and 20 of 20; the survivors, the copy engine's extension-take term (number 17 here, 18 in the base) and the dispatcher's victim term (20), are proved output-equivalent by `make proof-mutant18` and `make proof-mutant20`, rerun on the RTL with the fix | CI step `eco-function` at commit `50b7c76` |
| stateless revision: edit of the routed base | at most 300 cells added or moved, four flops added | 81 added, 4 removed, none moved, four flops; 0 route violations in one start | R18s |
| stateless revision: sign-off | as the base | SIGNOFF PASS in both modes: setup +8.8 ps at SS (`shift` +111.4 ps), hold +15.2 ps at TT and +7.3 ps at FF; insertion 289.4 ps, skew 36.7 / 23.5 / 22.1 ps, worst region 67.2%, IR 1.35% worst rail, 64.1 mW, gatesim 24 of 24 | R18s |

The frozen floorplan has a die of 219.456 x 146.880 um (32,233.7 um2) and a
core of 215.136 x 142.560 um.

## RTL freeze

The RTL is frozen at commit `a097e17`. From there on, a change to `rtl/`
needs a reason from a report, a review finding or a failing test, written in
its commit message.

## Status

Closed:
- Sign-off of the base revision of the mended RTL: R20's routed, filled GDS
  (`runs/r20_gate_stage.rst`, RTL `c700f1d`, flow `83bf812`) passes the
  whole `signoff run` in `func` and `shift` (SIGNOFF PASS: setup +8.8 ps at
  SS, hold +8.0 ps at FF, `shift` setup +110.8 ps), and every own check
  passes on it: scan shift and the four-state reset simulation on its final
  netlist, the reset simulation on the RTL, insertion 289.4 ps, register
  skew 45.9 / 34.2 / 31.3 ps at SS / TT / FF, worst region 67.4%, SLVT
  5.86%, hold cells 17. `make gds` took 2 h 48 min from an empty folder.
- Scan clocks: the integration notes (sections 2, 5 and 8) require one test
  clock on `clk` and `pclk` in scan and give the edge skew that R20's shift
  timing tolerates (`make scan-skew`: at FF, `pclk` up to 96.8 ps after
  `clk` and 14.2 ps before it).
- Protocol models of the context protocol (`make model`).
- Specification (`doc/`): interface, microarchitecture, block specification
  with budgets, floorplan and the corrected cell count by unit, integration
  notes with the pin order generated from the database (`make pin-order`,
  checked by `make pin-order-check`), review table.
- Reference model and generated cases (`model/`, `tests/cases/`).
- Full-size RTL (four engines, 12 SRAMs) with unit benches, and the top-level
  bench passing every run in the sign-off's list, with coverage and mutants
  in CI.
- Constraints for `func` and `shift`, and the sign-off configuration for both
  modes: crossings, inserted scan ports, unread APB bits.
- Flow stages from synthesis to GDS as make targets (`make gds`), the
  hand-off views (`make views`), and `make signoff`, which runs the flow, the
  own checks and the whole sign-off.
- Sign-off of the base revision with spare cells: R18's routed, filled GDS
  passes the whole `signoff run` in `func` and `shift` (SIGNOFF PASS, and
  `--release` PASS with the specification's locked limits compared), and
  every own check passes on it: insertion 289.6 ps, register skew 36.9 ps
  at SS, every region within 70% with spares counted (worst 67.1%), scan
  shift on the routed netlist and reset simulation on the RTL
  (`runs/r18_spares.rst`). R17, the same RTL
  without spares, was release 1.0's base (`runs/r17_signoff.rst`), and R16,
  on the RTL before the decode counter fix, passed as well
  (`runs/r16_signoff.rst`).
- Spare cells: the spare stage (`make spares`, specification section 11:
  84 groups, 1,386 cells, 1.85% of cell area), and the own checks that
  leave idle spares out and fail on a busy one (each self-test seen to fail
  on its broken copies). A placement picture with the groups marked is
  `runs/r18_spares.png`.
- Reroutes in one start: the ECO stage (`FLOW_ECO_ROUTE=kept`, the default),
  the stateless route stage and its local reroute remove the wires of the
  changed nets and of every net with a pin whose metal above M1 touches a
  worker boundary of the router's first three passes
  (`flow/worker_boundary.tcl`), and keep every other wire. That boundary is
  where the router stopped with DRT-1231 before. R18's ECO stage routed
  clean in one start (136.5 minutes) and R18s's route stage as well (0
  markers after 9 passes, 102 minutes), against R17s's 107 minutes, 2
  markers and three starts of the local reroute (76 minutes).
- The decode counter: a long offset of 0 leaves the bit parser as a match
  with the error set, so a bad EOP beat after it is counted in `CNT_DECODE`
  as well as `CNT_FRAMING` (interface specification, section 6.4; commit
  `bf6aab3`, bench run `test=decode_count`).
- Hold in `shift`: the global-route and ECO stages time `scan_en`'s hold as
  the shift mode does (`runs/r16_signoff.rst`), which closed R14's -35.0 ps.
- Hand-off views of R18 and R18s (`make views`, `make eco-views`: LEF,
  Liberty and SPEF per corner, netlists, SDC per mode, GDS), each passing
  its completeness check.
- The outline is fixed at the frozen die (219.456 x 146.880 um), and the
  floorplan check fails on any other.
- Mutants: 29 of 30 and 20 of 20 are caught. The survivor, the copy engine's
  extension-take term, is proved output-equivalent by `make proof-mutant18`
  (SBY, about 25 minutes, outside CI; rerun on the RTL with the fix).
- Own checks, each seen to fail on a bad input by its self-test target: scan
  shift through every chain (`make scan-shift`), four-state reset simulation
  on the RTL and on a netlist (`make reset-sim`, `make reset-sim-netlist`,
  each with its own self-test), utilization, SLVT share, insertion and skew
  (`make metrics`), region density and hold cells per SRAM (`make regions`),
  the floorplan and scan check, and the pin order (`make pin-order-selftest`).
- Stateless revision: specification (interface section 9), RTL patch
  (`make eco-rtl`), bench (`make eco-bench`), and its function sign-off
  (`signoff/lzs_decomp_eco.toml`, CI step `eco-function`). Its second
  surviving mutant is proved output-equivalent (`make proof-mutant20`).
- Sign-off of the stateless revision on R18 (R18s,
  `runs/r18s_stateless_eco.rst`): the edit of R18's routed database adds 81
  cells (four of them flops on existing clock leaves and scan chains),
  removes 4 and moves none; the route stage left no marker; the whole
  `signoff run` of `signoff/lzs_decomp_eco.toml` passes (SIGNOFF PASS, and
  `--release`), equivalence to the patched RTL and the frozen layout
  included, and its views and own checks pass. R17s, the same edit of R17,
  was release 1.0's (`runs/r17s_stateless_eco.rst`).
- Sign-off of the stateless revision (R17s, `runs/r17s_stateless_eco.rst`):
  the edit of R17's routed database adds 81 cells (four of them flops on
  existing clock leaves and scan chains), removes 4 and moves none; the
  route stage left 2 markers, which the finish stage's local reroute
  (`eco/route_fix.tcl`, three starts, each an OpenROAD session of its own)
  cleared; the whole `signoff run` of `signoff/lzs_decomp_eco.toml` passes
  (SIGNOFF PASS, and `--release`), equivalence to the patched RTL and the
  frozen layout included, and its views and own checks pass.
- Sign-off of the stateless revision of the RTL before the decode counter
  fix: R16s2 (`runs/r16s2_stateless_eco.rst`) edits R16's routed database
  (`make eco-synth eco-layout`: 80 cells added, four of them flops on
  existing clock leaves and scan chains, 3 removed, none moved), reroutes it
  with no violation and passes the whole `signoff run` of
  `signoff/lzs_decomp_eco.toml` (SIGNOFF PASS), equivalence to the patched
  RTL and the frozen layout included. Its views and own checks pass.
- Release 1.1: `make signoff SIGNOFF_ARGS=--record` at commit `4c73f32`
  and then `SIGNOFF_ARGS=--release` at commit `3e95b3f` passed every step, both
  sign-off runs SIGNOFF PASS with the locked limits and the record
  compared, on stages built as the targets section says.
- Release 1.0: one `make signoff SIGNOFF_ARGS=--release` from a clean clone
  of commit `3ad6686` passed every step, both sign-off runs SIGNOFF PASS
  with the locked limits and the record compared. Before it, `make signoff
  SIGNOFF_ARGS=--record` from a clean clone of `3bcb288` passed every step
  but the stateless revision's `frozen` check, which named one removed
  repair buffer missing from its exceptions (added in `3ad6686`).
- Rebuilds from a new checkout: make gives each tracked file back the date it
  had when the build folder last saw its content (`scripts/content_dates.py`,
  state in `build/content_dates.json`), so a stage is redone only when the
  content of an input changed. R16's synthesis, placement and clock tree
  (the tree stage's database, before its repair) were rebuilt from a clean
  checkout at commit `47e77e6` and matched R16's cell for cell (names,
  masters, places and orientations). Later stages were not rebuilt.

Open:
- The stateless revision of the mended RTL. Its edit maps onto R20's
  synthesized netlist and is proved equal to the patched RTL (`make
  eco-edits`: 26, 21 and 16 cells), and its bench and function sign-off
  pass, but its layout (`make eco-layout`, about 2 hours) and sign-off have
  not run, nor has the reset simulation on its netlist. Release 1.1's R18s
  stays the signed-off stateless revision until then.
- `runs/signoff.csv` holds R18's figures, so the record check of a
  `--record` run on R20 is still to be made with both revisions, and no
  release run of the mended RTL has been made.
- The integration notes' clock insertion (section 4) and sign-off figures
  (section 6) are still release 1.1's (R18 and R18s).
- R19 (`runs/r19_mended_rtl.rst`), the first layout of the mended RTL, is
  not signed off: its port gates read the bypassed synchronizer output, and
  its `shift` mode failed by 3.24 ns. R20 replaces it.
- The top-level bench does not reach the framing term of a packet dropped
  in `P_DROP` (a command in the cycle between its assignment and its first
  beat's move to the engine). The dispatcher's unit bench does
  (`+test=drop`).
- One `make signoff` from an empty build folder within about 6 hours has
  not been shown, and both revisions have not been built by one command from
  an empty folder. R20's `make gds` took 2 h 48 min from the empty folder
  (detailed route 68 minutes in 22 passes, the ECO stage's reroute 42
  minutes), its views 8 minutes and its sign-off run 11 minutes, and R19's
  took 4 h 9 min, both with little else on the machine. With R18s's 108
  minutes for the stateless route and about an hour for its checks, that
  would come to about 5.5 hours, which has not been run as one command. The
  stage times measured for release 1.1, each stage alone unless said, add up
  to about 12 hours:

  | stage | minutes | run |
  |---|---|---|
  | synthesis through placement | 20 | R18 |
  | spare stage, tree, global route | 74 (from the build dates) | R18 |
  | detailed route, 44 passes | 287 (other work beside it) | R18 |
  | ECO stage, kept reroute | 142 | R18 |
  | threshold swaps, final stage and GDS | 10 | R18 |
  | views, own checks, sign-off | 46 | R18, `make signoff` at `738514f` |
  | stateless synthesis and edit | 9 (beside the base's checks) | R18s |
  | stateless route, finish, stream | 108 | R18s |
  | stateless views, own checks, sign-off | 57 | R18s |

  A clean clone of commit `370a61b` (R17's flow, no spares) had rebuilt the
  base to GDS in 5.98 hours (detailed route 2 h 48 min, ECO stage 1 h 43
  min). Two things limit it. The detailed route spends its passes after the
  tenth on a few markers in one spot, engine 2's bit parser at x = 80 to
  100 um and y = 10 to 30 um, where engines 1 and 2's parsers meet at the
  south edge (97 of 99 markers from pass 10 on; R18's worst routed setup
  paths also cross it). Every post-route reroute spends 40 to 60 minutes in
  the router's first three passes, which sweep the whole die. Two attempts
  at the second were measured, and neither saved time. Keeping every
  unchanged wire (`kept`) gave one start, but its first three passes took
  61 minutes in R18's ECO stage. The router's incremental ripup mode (its
  single-step interface with mode 3, which routes only nets without wires)
  was tried on R18s's edit, with every other wire kept: after 6.6 minutes
of pin access its first pass
  covered half the die in 10.8 minutes, the rate of a full pass, at 25 GB,
  and it stopped with DRT-1231 at `u_ingress/queue_slots[113]_reg/D`, where
  R17s's had. No third attempt was made. The next well-founded one is to
  give the south band's parsers room before routing, judged at global route
  and then by a full detailed route.
- The held route (`FLOW_ECO_ROUTE=held`, `flow/held_route.tcl`) left new
  spacing markers against held wires on a 17,612-cell test design (73, 30
  and 16 over three rounds) and has not run on this block.
- The engines are not held in their columns: the columns need 75% density at
  the 52% core (R04).

Release 1.1: both revisions with spare cells are signed off (R18 and
R18s, release bars passed at commit `3e95b3f`), on the RTL before the
mends. The base revision of the mended RTL (R20) passes `signoff run`, and
its stateless revision is not laid out yet. Release 1.0 is commit
`3ad6686` (R17 and R17s). `signoff/pending` is empty.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file; top `lzs_decomp` |
| `sim/` | simulation models of the kit's SRAMs and clock gates (never synthesized) |
| `tb/` | self-checking top-level testbench (`lzs_decomp_tb`) |
| `tests/unit/` | unit benches of the RTL units (`make unit`) |
| `tests/cases/` | generated LZS test streams and expected results (`make cases`) |
| `model/` | bit-exact LZS reference model and compressor; `model/protocol/` Murphi models (`make model`) |
| `constraints/` | SDC by mode: `func.sdc`, `shift.sdc` |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages |
| `scripts/` | CI and sign-off drivers, and the project's own checks (floorplan and scan, scan shift, metrics, regions) |
| `tests/checks/` | benches of the own checks (scan shift, four-state reset) |
| `signoff/` | sign-off configuration, the specification's locked limits, open items (`pending`) |
| `doc/` | specification, interface, microarchitecture, integration notes, design review |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The machine image provides `signoff` (the project's sign-off command; only
`SIGNOFF PASS` is signed off), Yosys 0.69 with read_slang, OpenROAD and
OpenROAD-flow-scripts (ASAP7 platform at `$FLOW_HOME`), Verilator 5.046,
Icarus Verilog 13, KLayout and SBY (only for the mutant proofs). CI installs `make`, `python3`, `rsync`, `gzip` and `patch` from
Debian, and `make model` needs Debian's `rumur`.

## Commands

| command | what it does |
|---|---|
| `bash .ci/run` | the CI test command: `make ci` after installing packages |
| `make ci` | reference model tests, case check, unit benches, the top-level bench's million-byte match (`make bench-long`), the stateless revision's bench (`make eco-bench`) and its route repair's self-test (`make eco-route-repair-selftest`), sign-off function checks with coverage and mutants for both revisions, flow through placement, early sign-off, floorplan check |
| `make unit` | unit benches |
| `make model` | protocol models (rumur), outside CI |
| `make place` | synthesis, floorplan, power grid, scan, placement |
| `make gds` | every stage to the routed, repaired (ECO) and filled database and its GDS |
| `make views` | LEF, Liberty and SPEF per corner, netlists and SDC per mode |
| `make signoff` | both revisions to GDS, their views and own checks, and `signoff run` of both configurations (hours, outside CI; stages whose inputs kept their content are not redone; `SIGNOFF_ARGS=--record` or `--release` goes to both runs) |
| `make scan-shift`, `make reset-sim`, `make reset-sim-netlist` | scan shift through every chain on the final netlist; four-state reset simulation on the RTL and on the final netlist (`RESET_NETLIST`): handshake and interrupt outputs low from each reset's fall and at every edge while it is low, and known after the release |
| `make bench-long` | the top-level bench's `+test=long_match` (a match of offset 1 and length 1,000,000), outside the sign-off's 12 runs |
| `make congestion` | picture of the global router's congestion map from `grt.odb` |
| `make metrics`, `make regions`, `make scan-skew` | utilization, SLVT share, insertion and skew per corner and mode; region density and hold cells per SRAM; `clk`/`pclk` edge skew tolerated in scan shift per corner |
| `make pin-order`, `make pin-order-check` | pin table of the final database into `doc/pin_order.rst`; its comparison with the committed table |
| `make unit-cells` | cell counts by unit of a database (`UNIT_CELLS_DB`) |
| `make eco-rtl`, `make eco-bench`, `make eco-layout` | the stateless revision: patched RTL, its bench, and its edit of the routed base (edit, route stage, finish stage with the local reroute of the router's last markers, stream) |
| `make proof-mutant18` | SBY proof that the base revision's surviving mutant changes no output (about 25 minutes, outside CI) |
| `make proof-mutant20` | SBY proof that the stateless revision's second survivor changes no output (about 6 minutes, outside CI) |
