# lzs_decomp

`lzs_decomp` is the multichannel LZS decompressor of an access router and VPN
gateway SoC. It decompresses stateful LZS (2 KB window) for 16 contexts whose
histories persist across packets. Compressed beats enter on a 64-bit
credit-paced stream on the west edge, are decoded by four engines at one token
per engine per cycle, and leave as decompressed beats on the east edge. The
block is built in ASAP7 at 900 MHz with 12 SRAMs (8 history banks, 4 context
store banks) and an APB3 slave on its own 200 MHz clock.

![Routed lzs_decomp: four context banks along the north edge, four history pairs under them, engine logic in the south band](runs/r17_routed.png)

The picture is the routed block of run R17 (`runs/r17_signoff.rst`):
context banks along the north edge, a history pair per engine under them,
engine logic across the south band, ingress logic in the north-west gap.

## Targets and results

The targets are those of the specification. Release 1.0 is made from
commit `3ad6686`: one `make signoff SIGNOFF_ARGS=--release`, from a clean
clone of that commit beside the specification's locked limits, whose build
folder held both revisions' stages up to their GDS, wrote the views, ran the
own checks and `signoff run --release` of both configurations, and both
ended SIGNOFF PASS. The base revision is the RTL with the decode counter fix
(commit `bf6aab3`), run R17 (`runs/r17_signoff.rst`); the stateless
revision is its edit, run R17s (`runs/r17s_stateless_eco.rst`). Every
figure below is from R17's or R17s's sign-off unless its row names another:
the placement figures from run R05 (commit `69c7f85`), latency and exchange
from the bench and unit bench.

| target | specification | measured | run |
|---|---|---|---|
| sustained throughput, 576-byte all-literal packets | at least 3.1 tokens per cycle | 3.22 in each revision | bench `test=workload`, R17 and R17s sign-off |
| match latency, port to port | at most 6 cycles | 6 (138 probes) | bench `test=latency` |
| exchange of a 2 KB history | at most 140 cycles | 133 | unit bench `swap_sequencer` |
| core clock at SS, setup at placement | 1.111 ns, WNS no worse than -55 ps | WNS +0.1 ps, TNS 0 | R05 |
| setup at SS, routed (sign-off) | not negative | +11.1 ps in `func`, +112.6 ps in `shift` | R17 |
| hold at TT and FF, routed (sign-off) | not negative | +15.2 ps at TT, +7.1 ps at FF, in `func` and in `shift` | R17 |
| clock insertion at SS | at most 350 ps | 290.6 ps | R17 |
| register skew | within 80 ps at every corner | 42.1 / 25.3 / 23.6 ps at SS / TT / FF | R17 |
| port registers from the mean clock arrival | within 55.6 ps | 23.2 ps | R17 |
| clock-pin slew at TT | at most 60 ps | pass | R17 |
| data slew | at most 320 ps | none over | R17 |
| buffer at every switching port | every port | pass | R17 |
| utilization by the 52% definition | 52% at the trial netlist; regions at most 70% | 52.06% at R05; 57.33% routed | R05, R17 |
| region density | at most 70% | 66.0% in the north-west gap, every region within it | R17 |
| hold cells at SRAM inputs | about one per input (2,216) | 70 in the budget's count | R17 |
| scan shift through every chain, four-state reset | no mismatch, no X | pass on the routed netlist | R17 |
| placed cells | about 50,000 planned; corrected to the routed count | 62,432 (52,249 cells of logic in the sign-off's count) | R17 |
| SLVT share | at most 28% | 5.91% | R17 |
| global route overflow, detailed route | none | 0 overflow, 0 violations | R17 |
| static IR drop | at most 3% per rail | 1.36% worst rail | R17 |
| DRC deck, LVS (metal traced to pins) | clean | pass, pass | R17 |
| power, workload at TT | not limited | 64.3 mW (SRAMs at model estimates) | R17 |
| gate-level simulation | every run passes | 24 of 24 | R17 |
| coverage of lines and branches | 90% each | 100% and 99.83% | R17 sign-off |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 (the survivor proved output-equivalent, `make proof-mutant18`) | R17 sign-off |
| stateless revision: bench, coverage, mutants | as the base | on the RTL with the fix: every run passes, 3.22 tokens per cycle, 100% / 99.83%, 28 of 30 and 20 of 20; the survivors, the copy engine's extension-take term (number 17 here, 18 in the base) and the dispatcher's victim term (20), are proved output-equivalent by `make proof-mutant18` and `make proof-mutant20`, rerun on the RTL with the fix | CI step `eco-function` at commit `50b7c76` |
| stateless revision: edit of the routed base | at most 300 cells added or moved, four flops added | 81 added, 4 removed, none moved, four flops; 0 route violations after the local reroute | R17s |
| stateless revision: sign-off | as the base | SIGNOFF PASS in both modes: setup +6.5 ps at SS (`shift` +110.5 ps), hold +15.5 ps at TT and +7.0 ps at FF; insertion 290.6 ps, skew 42.2 / 25.6 / 24.3 ps, worst region 66.1%, IR 1.35% worst rail, 64.1 mW, gatesim 24 of 24 | R17s |

The frozen floorplan has a die of 219.456 x 146.880 um (32,233.7 um2) and a
core of 215.136 x 142.560 um.

## RTL freeze

The RTL is frozen at commit `a097e17`. From there on, a change to `rtl/`
needs a reason from a report, a review finding or a failing test, written in
its commit message.

## Status

Closed:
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
- Sign-off of the base revision: R17's routed, filled GDS passes the whole
  `signoff run` in `func` and `shift` (SIGNOFF PASS, and `--release` PASS
  with the specification's locked limits compared),
  and every own check passes on it: insertion 290.6 ps, register skew
  42.1 ps at SS, every region within 70% (worst 66.0%), scan shift and reset
  simulation (`runs/r17_signoff.rst`). R16, the same flow on the RTL before
  the decode counter fix, passed as well (`runs/r16_signoff.rst`).
- The decode counter: a long offset of 0 leaves the bit parser as a match
  with the error set, so a bad EOP beat after it is counted in `CNT_DECODE`
  as well as `CNT_FRAMING` (interface specification, section 6.4; commit
  `bf6aab3`, bench run `test=decode_count`).
- Hold in `shift`: the global-route and ECO stages time `scan_en`'s hold as
  the shift mode does (`runs/r16_signoff.rst`), which closed R14's -35.0 ps.
- Hand-off views of R17 (`make views`: LEF, Liberty and SPEF per corner,
  netlists, SDC per mode, GDS), each passing its completeness check.
- The outline is fixed at the frozen die (219.456 x 146.880 um), and the
  floorplan check fails on any other.
- Mutants: 29 of 30 and 20 of 20 are caught. The survivor, the copy engine's
  extension-take term, is proved output-equivalent by `make proof-mutant18`
  (SBY, about 25 minutes, outside CI; rerun on the RTL with the fix).
- Own checks, each seen to fail on a bad input by its self-test target: scan
  shift through every chain (`make scan-shift`), four-state reset simulation
  (`make reset-sim`), utilization, SLVT share, insertion and skew
  (`make metrics`), region density and hold cells per SRAM (`make regions`),
  the floorplan and scan check, and the pin order (`make pin-order-selftest`).
- Stateless revision: specification (interface section 9), RTL patch
  (`make eco-rtl`), bench (`make eco-bench`), and its function sign-off
  (`signoff/lzs_decomp_eco.toml`, CI step `eco-function`). Its second
  surviving mutant is proved output-equivalent (`make proof-mutant20`).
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
- Release 1.1 (spare cells, both revisions rebuilt from an empty build
  folder in one `make signoff`) is under way. Landed so far: the spare stage
  (`make spares`, specification section 11: 84 groups, 1,386 cells, 1.85%
  of cell area), the own checks that leave idle spares out and fail on a
  busy one (each self-test seen to fail on its broken copies), the
  stateless edit's check of its removed cells against the frozen
  exceptions, and `make signoff` running the stateless edit beside the
  base's checks and sign-off with each step's time and peak memory. The
  stateless edit was seen to stop before routing when its removed cells and
  the frozen exceptions differ. Run R18 (`runs/r18_spares.rst`), the base
  rebuilt with spares from an empty build folder, passes the whole `signoff
  run` of `signoff/lzs_decomp.toml` (SIGNOFF PASS in `func` and `shift`,
  `make signoff` at commit `738514f`) and every own check: setup +9.5 ps at
  SS, hold +15.5 ps at TT and +8.1 ps at FF, insertion 289.6 ps, register
  skew 36.9 / 23.6 / 22.1 ps, worst region 67.1% with spares counted, 63,831
  cells of which 1,386 are spares. Its detailed route took 4 h 47 min with
  other work beside it and its ECO stage 142 minutes. The stateless revision
  on R18 and the release runs of R18 have not run.
- Time from an empty build folder: `make signoff` from a clean clone of
  commit `370a61b` rebuilt the base to GDS in 5.98 hours on this machine
  (detailed route 2 h 48 min, ECO stage 1 h 43 min) and passed its sign-off
  with R17's figures; its stateless part did not finish. The 5.0 hours
  recorded for R17 were measured on an earlier machine. Both revisions have
  not been built from an empty build folder in one command.
- Reroutes in one start are not closed. The router stopped with DRT-1231
  where a kept wire ends on a pin's M2 metal across a worker boundary of its
  first three passes (7 global-route cells, shifted by 0, -2 and -5) from
  the pin's access points; on R18 the pin was the scan input of
  `g_engine[1].u_engine/out_slots[69]_reg`, on a boundary of the third
  pass. `make eco FLOW_ECO_ROUTE=kept` and the stateless route stage and
  local reroute now remove the wires of the changed nets and of every net
  with a pin on such a boundary (`flow/worker_boundary.tcl`, about 4,200
  nets on R18) and keep the others. R18's ECO stage routed clean in one
  start this way (15 passes, 136.5 minutes), and `kept` is now the ECO
  stage's default. It saved no time: the router's first three passes took
  61 minutes, nearly what a full reroute's take, since they appear to route
  the kept wires again inside each worker. The stateless route stage has not
  run in this form. The held route (`FLOW_ECO_ROUTE=held`,
  `flow/held_route.tcl`) left new spacing markers against held wires on a
  17,612-cell test design (73, 30 and 16 over three rounds) and has not run
  on this block.
- The engines are not held in their columns: the columns need 75% density at
  the 52% core (R04).

Release 1.0: both revisions of the RTL with the decode counter fix are
signed off (R17 and R17s, release bars passed in one `make signoff` at
commit `3ad6686`). `signoff/pending` is empty.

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
| `make ci` | reference model tests, case check, unit benches, the stateless revision's bench (`make eco-bench`) and its route repair's self-test (`make eco-route-repair-selftest`), sign-off function checks with coverage and mutants for both revisions, flow through placement, early sign-off, floorplan check |
| `make unit` | unit benches |
| `make model` | protocol models (rumur), outside CI |
| `make place` | synthesis, floorplan, power grid, scan, placement |
| `make gds` | every stage to the routed, repaired (ECO) and filled database and its GDS |
| `make views` | LEF, Liberty and SPEF per corner, netlists and SDC per mode |
| `make signoff` | both revisions to GDS, their views and own checks, and `signoff run` of both configurations (hours, outside CI; stages whose inputs kept their content are not redone; `SIGNOFF_ARGS=--record` or `--release` goes to both runs) |
| `make scan-shift`, `make reset-sim` | scan shift through every chain on the final netlist; four-state reset simulation |
| `make congestion` | picture of the global router's congestion map from `grt.odb` |
| `make metrics`, `make regions` | utilization, SLVT share, insertion and skew per corner and mode; region density and hold cells per SRAM |
| `make pin-order`, `make pin-order-check` | pin table of the final database into `doc/pin_order.rst`; its comparison with the committed table |
| `make unit-cells` | cell counts by unit of a database (`UNIT_CELLS_DB`) |
| `make eco-rtl`, `make eco-bench`, `make eco-layout` | the stateless revision: patched RTL, its bench, and its edit of the routed base (edit, route stage, finish stage with the local reroute of the router's last markers, stream) |
| `make proof-mutant18` | SBY proof that the base revision's surviving mutant changes no output (about 25 minutes, outside CI) |
| `make proof-mutant20` | SBY proof that the stateless revision's second survivor changes no output (about 6 minutes, outside CI) |
