# lzs_decomp

`lzs_decomp` is the multichannel LZS decompressor of an access router and VPN
gateway SoC. It decompresses stateful LZS (2 KB window) for 16 contexts whose
histories persist across packets. Compressed beats enter on a 64-bit
credit-paced stream on the west edge, are decoded by four engines at one token
per engine per cycle, and leave as decompressed beats on the east edge. The
block is built in ASAP7 at 900 MHz with 12 SRAMs (8 history banks, 4 context
store banks) and an APB3 slave on its own 200 MHz clock.

![Routed lzs_decomp: four context banks along the north edge, four history pairs under them, engine logic in the south band](runs/r20_routed.png)

The picture is the routed block of run R20 (`runs/r20_gate_stage.rst`):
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
`c700f1d`).

Its base revision is run R20 (`runs/r20_gate_stage.rst`): `make gds` from an
empty build folder with the flow of commit `83bf812` (2 h 48 min), whose
threshold swap, final, stream and view stages were redone once for a slew
miss. Its stateless revision is R20s (`runs/r20s_stateless_eco.rst`): the
stateless patch edited into R20's routed database by `make eco-synth
eco-layout` at commit `7de0436`, with a buffer at the driver of each base
net whose new loads lie over 20 um away. `make signoff
SIGNOFF_ARGS=--record` at commit `7de0436` found every stage of both
revisions up to date by content but R20s's views, passed all 17 steps in 57
minutes and wrote `runs/signoff.csv`; `make signoff SIGNOFF_ARGS=--release`
at commit `4fdcaf7` then passed all 17 steps again, both sign-off runs
SIGNOFF PASS with the locked limits and the record compared. Every figure
below is from those runs unless its row names another: the placement
figures from run R05 (commit `69c7f85`), latency and exchange from the bench
and unit bench.

The base carries 84 groups of spare cells (1,386 cells, 1.85% of cell
area), so that the next fix can be made in metal only (specification
section 11, integration notes section 10).

| target | specification | measured | run |
|---|---|---|---|
| sustained throughput, 576-byte all-literal packets | at least 3.1 tokens per cycle | 3.22 in each revision | bench `test=workload`, R20 and R20s sign-off |
| match latency, port to port | at most 6 cycles | 6 (138 probes) | bench `test=latency` |
| exchange of a 2 KB history | at most 140 cycles | 133 | unit bench `swap_sequencer` |
| core clock at SS, setup at placement | 1.111 ns, WNS no worse than -55 ps | WNS +0.1 ps, TNS 0 | R05 |
| setup at SS, routed (sign-off) | not negative | +8.8 ps in `func`, +110.8 ps in `shift` | R20 |
| hold at TT and FF, routed (sign-off) | not negative | +15.2 ps at TT, +8.0 ps at FF, in `func` and in `shift` | R20 |
| clock insertion at SS | at most 350 ps | 289.4 ps | R20 |
| register skew | within 80 ps at every corner | 45.9 / 34.2 / 31.3 ps at SS / TT / FF | R20 |
| port registers from the mean clock arrival | within 55.6 ps | 16.0 ps | R20 |
| clock-pin slew at TT | at most 60 ps at registers, 100 ps at SRAMs | 36.2 ps at registers, 82.1 ps at an SRAM | R20 |
| data slew | at most 320 ps | none over (worst 319.6 ps at SS, `u_swap/write_data[30]_reg/D`) | R20 |
| buffer at every switching port | every port | pass | R20 |
| utilization by the 52% definition | 52% at the trial netlist; regions at most 70% | 52.06% at R05; 58.63% routed, spares counted | R05, R20 |
| region density | at most 70% | 67.4% in the north-west gap with its spares, every region within it | R20 |
| hold cells at SRAM inputs | about one per input (2,216) | 17 in the budget's count | R20 |
| scan shift through every chain, four-state reset | no mismatch, no X | scan shift and the reset simulation (outputs low from the fall) pass on the routed netlist of each revision, and the reset simulation on the RTL of each | R20, R20s |
| placed cells | about 50,000 planned; corrected to the routed count | 64,187 with spares, 62,801 without (52,614 cells of logic in the sign-off's count) | R20 |
| spare cells | a group within about 15 um of each unit that takes fixes | 84 groups, 1,386 cells, none on a chain or a timing path | R20 |
| SLVT share | at most 28% | 5.86% (5.92% without spares) | R20 |
| global route overflow, detailed route | none | 0 overflow, 0 violations | R20 |
| static IR drop | at most 3% per rail | 1.36% worst rail | R20 |
| DRC deck, LVS (metal traced to pins) | clean | pass, pass | R20 |
| power, workload at TT | not limited | 64.46 mW (SRAMs at model estimates) | R20 |
| gate-level simulation | every run passes | 24 of 24 | R20 |
| coverage of lines and branches | 90% each | 100% and 99.83% | R20 sign-off |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 (the survivor proved output-equivalent, `make proof-mutant18`) | R20 sign-off |
| stateless revision: bench, coverage, mutants | as the base | every run passes, 3.22 tokens per cycle, 100% / 99.83%, 28 of 30 and 20 of 20; the survivors, the copy engine's extension-take term (number 17 here, 18 in the base) and the dispatcher's victim term (20), are proved output-equivalent by `make proof-mutant18` and `make proof-mutant20`, run on the mended RTL at commit `4fdcaf7` | R20s sign-off |
| stateless revision: edit of the routed base | at most 300 cells added or moved, four flops added | 88 added (76 of the edit, 10 far-load buffers, 2 repair buffers), 4 removed, none moved, four flops; 0 route violations in one start (44.7 minutes) | R20s |
| stateless revision: sign-off | as the base | SIGNOFF PASS in both modes: setup +9.5 ps at SS (`shift` +112.1 ps), hold +15.0 ps at TT and +7.9 ps at FF; insertion 289.4 ps, skew 45.8 / 34.2 / 31.2 ps, worst region 67.5%, IR 1.35% worst rail, 64.18 mW, gatesim 24 of 24 | R20s |

The frozen floorplan has a die of 219.456 x 146.880 um (32,233.7 um2) and a
core of 215.136 x 142.560 um.

## RTL freeze

The RTL is frozen at commit `a097e17`. From there on, a change to `rtl/`
needs a reason from a report, a review finding or a failing test, written in
its commit message.

## Status

Closed:
- The mended RTL, both revisions: R20 and R20s pass the whole `signoff run`
  in `func` and `shift`, with the release bars (`make signoff
  SIGNOFF_ARGS=--release` at commit `4fdcaf7`), and every own check passes
  on both: scan shift and the four-state reset simulation on each final
  netlist (`make reset-sim-netlist`, `make eco-reset-sim-netlist`), the
  reset simulation on each RTL, insertion, skew, regions, SLVT share, scan
  skew and the pin order. The three faults found after release 1.1 (reset
  outputs, the framing count of dropped bad EOP beats, the length-nibble
  count) each have a run of the top-level bench that failed before the mend
  (`test=reset_core`, `reset_apb` and `reset_both` with the outputs checked
  from the fall, `test=framing` and `test=decode_count`, `make bench-long`).
- Scan clocks: the integration notes (sections 2, 5 and 8) require one test
  clock on `clk` and `pclk` in scan and give the edge skew that R20's shift
  timing tolerates (`make scan-skew`: at FF, `pclk` up to 96.8 ps after
  `clk` and 14.2 ps before it; R20s 96.9 and 14.0 ps).
- Protocol models of the context protocol (`make model`).
- Specification (`doc/`): interface, microarchitecture, block specification
  with budgets, floorplan and the corrected cell count by unit, integration
  notes with the pin order generated from the database (`make pin-order`,
  checked by `make pin-order-check`), review table. The integration notes
  give R20's and R20s's figures.
- Reference model and generated cases (`model/`, `tests/cases/`).
- Full-size RTL (four engines, 12 SRAMs) with unit benches, and the top-level
  bench passing every run in the sign-off's list, with coverage and mutants
  in CI.
- Constraints for `func` and `shift`, and the sign-off configuration for both
  modes: crossings, inserted scan ports, unread APB bits.
- Flow stages from synthesis to GDS as make targets (`make gds`), the
  hand-off views (`make views`, `make eco-views`: LEF, Liberty and SPEF per
  corner, each Liberty view in an OpenROAD session of its own, netlists,
  SDC per mode, GDS), and `make signoff`, which runs the flow, the own
  checks and the whole sign-off of both revisions.
- Spare cells: the spare stage (`make spares`, specification section 11:
  84 groups, 1,386 cells, 1.85% of cell area), and the own checks that
  leave idle spares out and fail on a busy one (each self-test seen to fail
  on its broken copies). A placement picture with the groups marked is
  `runs/r18_spares.png` (release 1.1's base; R20's spare stage placed the
  same 1,386 cells).
- Reroutes in one start: the ECO stage (`FLOW_ECO_ROUTE=kept`, the default),
  the stateless route stage and its local reroute remove the wires of the
  changed nets and of every net with a pin whose metal above M1 touches a
  worker boundary of the router's first three passes
  (`flow/worker_boundary.tcl`), and keep every other wire. That boundary is
  where the router stopped with DRT-1231 before. R20's ECO stage rerouted
  clean in one start (42 minutes), and R20s's route stage as well (0 markers
  after 12 passes, 44.7 minutes).
- The stateless edit: `eco/rectify.py` maps the patch onto the base's
  synthesized netlist and proves each edited module equal to the patched
  RTL; `eco/layout.tcl` edits the routed database, puts a buffer at the
  driver of each base net whose new loads lie over 20 um away, repairs only
  added cells, and stops when its removed cells and the frozen exceptions of
  `signoff/lzs_decomp_eco.toml` differ.
- Hold in `shift`: the global-route and ECO stages time `scan_en`'s hold as
  the shift mode does (`runs/r16_signoff.rst`).
- The outline is fixed at the frozen die (219.456 x 146.880 um), and the
  floorplan check fails on any other.
- Own checks, each seen to fail on a bad input by its self-test target: scan
  shift through every chain (`make scan-shift`), four-state reset simulation
  on the RTL and on a netlist (`make reset-sim`, `make reset-sim-netlist`,
  each with its own self-test), utilization, SLVT share, insertion and skew
  (`make metrics`), region density and hold cells per SRAM (`make regions`),
  scan skew (`make scan-skew-selftest`), the floorplan and scan check, and
  the pin order (`make pin-order-selftest`).
- Rebuilds from a new checkout: make gives each tracked file back the date it
  had when the build folder last saw its content (`scripts/content_dates.py`,
  state in `build/content_dates.json`), so a stage is redone only when the
  content of an input changed. R16's synthesis, placement and clock tree
  were rebuilt from a clean checkout at commit `47e77e6` and matched R16's
  cell for cell (names, masters, places and orientations). Later stages were
  not rebuilt that way.
- Earlier releases. Release 1.1 (commit `3e95b3f`, runs R18 and R18s, the
  RTL before the mends) passed `make signoff SIGNOFF_ARGS=--release` with
  both runs SIGNOFF PASS. Release 1.0 (commit `3ad6686`, runs R17 and R17s,
  no spare cells) passed one `make signoff SIGNOFF_ARGS=--release` from a
  clean clone of that commit. Neither has been rebuilt since. Their figures
  are in their run records and in `runs/runs.rst`.

Open:
- One `make signoff` from an empty build folder has not been run as one
  command for the mended RTL. Its parts were measured separately, each with
  little else on the machine: R20's `make gds` 2 h 48 min from an empty
  folder, R20's views 8 minutes, the base's checks and sign-off about 23
  minutes, the stateless synthesis and edit about 15 minutes, R20s's route,
  finish and stream 50 minutes, its views 7 minutes, its checks and
  sign-off about 23 minutes: about 4 h 50 min added up, not shown as one
  run.
  The detailed route spends its passes after the tenth on a few markers in
  one spot, engine 2's bit parser at x = 80 to 100 um and y = 10 to 30 um,
  where engines 1 and 2's parsers meet at the south edge, and every
  post-route reroute spends most of its time in the router's first three
  passes, which sweep the whole die (R18s's record gives the trial of the
  router's incremental mode, which saved nothing). Giving the south band's
  parsers room before routing has not been tried.
- The data slew margin is thin: the worst pin at SS is 319.6 ps against the
  320 ps limit in R20 (318.9 ps in R20s), at `u_swap/write_data[30]_reg/D`.
  The threshold swap stage mends a pin over the limit, not one just under
  it.
- The SRAM clock pins' slew at SS is 97.1 ps (`g_store[3]`); the 100 ps
  bar is judged at TT only.
- The top-level bench does not reach the framing term of a packet dropped
  in `P_DROP` (a command in the cycle between its assignment and its first
  beat's move to the engine). The dispatcher's unit bench does
  (`+test=drop`).
- R19 (`runs/r19_mended_rtl.rst`), the first layout of the mended RTL, is
  not signed off: its port gates read the bypassed synchronizer output, and
  its `shift` mode failed by 3.24 ns. R20 replaces it.
- The held route (`FLOW_ECO_ROUTE=held`, `flow/held_route.tcl`) left new
  spacing markers against held wires on a 17,612-cell test design (73, 30
  and 16 over three rounds) and has not run on this block. It stays in the
  tree, outside the default flow and CI.
- The engines are not held in their columns: the columns need 75% density at
  the 52% core (R04).

Release status: both revisions of the mended RTL (R20 and R20s) are signed
off with the release bars at commit `4fdcaf7`. `signoff/pending` is empty.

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
| `make proof-mutant18` | SBY proof that the base revision's surviving mutant changes no output (about 25 to 50 minutes, outside CI) |
| `make proof-mutant20` | SBY proof that the stateless revision's second survivor changes no output (about 6 minutes, outside CI) |
