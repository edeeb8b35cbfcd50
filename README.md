# lzs_decomp

`lzs_decomp` is the multichannel LZS decompressor of an access router and VPN
gateway SoC. It decompresses stateful LZS (2 KB window) for 16 contexts whose
histories persist across packets. Compressed beats enter on a 64-bit
credit-paced stream on the west edge, are decoded by four engines at one token
per engine per cycle, and leave as decompressed beats on the east edge. The
block is built in ASAP7 at 900 MHz with 12 SRAMs (8 history banks, 4 context
store banks) and an APB3 slave on its own 200 MHz clock.

![Routed lzs_decomp: four context banks along the north edge, four history pairs under them, engine logic in the south band](runs/r16_routed.png)

The picture is the routed block of run R16 (`runs/r16_signoff.rst`):
context banks along the north edge, a history pair per engine under them,
engine logic across the south band, ingress logic in the north-west gap.

## Targets and results

The targets are those of the specification. Both revisions of the RTL before the decode counter fix (commit `c5ae7ec`) are signed off.
The whole `signoff run --record` on R16's final database (base revision),
from a checkout at commit `2504d80`, ends SIGNOFF PASS in both modes, and so
does the one on R16s2's final database (stateless revision, the edit of R16
by commit `fb702d3`), from a checkout at commit `1315e89`. Both wrote their
rows of `runs/signoff.csv`. R16 is the flow of commit `e20de1c` (tree and global
route) and `24a6e28` (detailed route, ECO stage, threshold swaps, final
stage, stream) on R14's placement. The bench, coverage and mutant figures
come from the same run, the placement figures from run R05 (commit
`69c7f85`), and the clock and region figures from the own checks on R16's
final database.

| target | specification | measured | run |
|---|---|---|---|
| sustained throughput, 576-byte all-literal packets | at least 3.1 tokens per cycle | 3.22 | bench `test=workload`, R16 sign-off |
| match latency, port to port | at most 6 cycles | 6 (138 probes) | bench `test=latency` |
| exchange of a 2 KB history | at most 140 cycles | 133 | unit bench `swap_sequencer` |
| core clock at SS, setup at placement | 1.111 ns, WNS no worse than -55 ps | WNS +0.1 ps, TNS 0 | R05 |
| setup at SS, routed (sign-off) | not negative | +13.1 ps in `func`, +120.3 ps in `shift` | R16 |
| hold at TT and FF, routed (sign-off) | not negative | +15.4 ps at TT, +7.4 ps at FF, in `func` and in `shift` | R16 |
| clock insertion at SS | at most 350 ps | 288.3 ps | R16 |
| register skew | within 80 ps at every corner | 41.8 / 26.8 / 23.0 ps at SS / TT / FF | R16 |
| port registers from the mean clock arrival | within 55.6 ps | 23.9 ps | R16 |
| clock-pin slew at TT | at most 60 ps | pass | R16 |
| data slew | at most 320 ps | none over | R16 |
| buffer at every switching port | every port | pass | R16 |
| utilization by the 52% definition | 52% at the trial netlist; regions at most 70% | 52.06% at R05; 57.44% routed | R05, R16 |
| region density | at most 70% | 65.8% in the north-west gap, every region within it | R16 |
| hold cells at SRAM inputs | about one per input (2,216) | 19 in the budget's count | R16 |
| scan shift through every chain, four-state reset | no mismatch, no X | pass on the routed netlist | R16 |
| placed cells | about 50,000 planned; corrected to the routed count | 62,668 (52,533 cells of logic) | R16 |
| SLVT share | at most 28% | 5.97% | R16 |
| global route overflow, detailed route | none | 0 overflow, 0 violations | R16 |
| static IR drop | at most 3% per rail | 1.36% worst rail | R16 |
| DRC deck, LVS (metal traced to pins) | clean | pass, pass | R16 |
| power, workload at TT | not limited | 64.4 mW (SRAMs at model estimates) | R16 |
| gate-level simulation | every run passes | 22 of 22 | R16 |
| coverage of lines and branches | 90% each | 100% and 99.83% | R16 sign-off |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 (the survivor proved output-equivalent, `make proof-mutant18`) | R16 sign-off |
| stateless revision: bench, coverage, mutants | as the base | 12 of 12 runs, 3.22 tokens per cycle, 100% / 99.83%, 28 of 30 and 20 of 20 (both survivors proved output-equivalent, `make proof-mutant18` and `make proof-mutant20`) | `signoff/lzs_decomp_eco.toml`, function checks |
| stateless revision: edit of the routed base | at most 300 cells added or moved, four flops added | 80 added, 3 removed, none moved, four flops; routed with no violation | R16s2 |
| stateless revision: sign-off | as the base | SIGNOFF PASS in both modes: setup +15.1 ps at SS, hold +8.0 ps at FF, IR 1.35%, 64.1 mW; insertion 287.8 ps, skew 41.1 / 26.0 / 22.9 ps, worst region 65.9% | R16s2 |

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
- Sign-off of the base revision: R16's routed, filled GDS passes the whole
  `signoff run` in `func` and `shift` (SIGNOFF PASS), and every own check
  passes on it: insertion 288.3 ps, register skew 41.8 ps at SS, every region
  within 70% (worst 65.8%), scan shift and reset simulation.
- Hold in `shift`: the global-route and ECO stages time `scan_en`'s hold as
  the shift mode does (`runs/r16_signoff.rst`), which closed R14's -35.0 ps.
- Hand-off views of R16 (`make views`: LEF, Liberty and SPEF per corner,
  netlists, SDC per mode, GDS), each passing its completeness check.
- The outline is fixed at the frozen die (219.456 x 146.880 um), and the
  floorplan check fails on any other.
- Mutants: 29 of 30 and 20 of 20 are caught. The survivor, the copy engine's
  extension-take term, is proved output-equivalent by `make proof-mutant18`
  (SBY, about 25 minutes, outside CI).
- Own checks, each seen to fail on a bad input by its self-test target: scan
  shift through every chain (`make scan-shift`), four-state reset simulation
  (`make reset-sim`), utilization, SLVT share, insertion and skew
  (`make metrics`), region density and hold cells per SRAM (`make regions`),
  the floorplan and scan check, and the pin order (`make pin-order-selftest`).
- Stateless revision: specification (interface section 9), RTL patch
  (`make eco-rtl`), bench (`make eco-bench`), and its function sign-off
  (`signoff/lzs_decomp_eco.toml`, CI step `eco-function`). Its second
  surviving mutant is proved output-equivalent (`make proof-mutant20`).
- Sign-off of the stateless revision: R16s2 (`runs/r16s2_stateless_eco.rst`)
  edits R16's routed database (`make eco-synth eco-layout`: 80 cells added,
  four of them flops on existing clock leaves and scan chains, 3 removed,
  none moved), reroutes it with no violation and passes the whole
  `signoff run` of `signoff/lzs_decomp_eco.toml` (SIGNOFF PASS, 29 checks),
  equivalence to the patched RTL and the frozen layout included. Its views
  (`make eco-views`) and own checks (`make eco-scan-shift eco-reset-sim
  eco-metrics eco-regions`) pass.
- Rebuilds from a new checkout: make gives each tracked file back the date it
  had when the build folder last saw its content (`scripts/content_dates.py`,
  state in `build/content_dates.json`), so a stage is redone only when the
  content of an input changed. R16's synthesis, placement and clock tree
  (the tree stage's database, before its repair) were rebuilt from a clean
  checkout at commit `47e77e6` and matched R16's cell for cell (names,
  masters, places and orientations). Later stages were not rebuilt.

Open:
- `make signoff` has not been run as one command from a clean checkout.
  R16 ran the committed flow one stage at a time from R14's placement
  (R14's placement is the committed flow's, commit `69a41b2`), and R16s2
  ran `make eco-layout` on it. Summed from their stage times, the base
  takes about 4.6 hours from an empty build folder to GDS, and the stateless
  revision 2.5 hours more.
- The decode counter fix (commit `bf6aab3`: a long offset of 0 leaves the
  bit parser as a match with the error set, so a bad EOP beat after it is
  counted in `CNT_DECODE` as well as `CNT_FRAMING`, interface specification,
  section 6.4) changes the RTL of both revisions. R16 and R16s2 are layouts
  of the RTL before it, at commit `c5ae7ec`, so their sign-off stands for
  that commit only. The rebuild of both revisions with the fix (R17 and
  its stateless edit) is under way and not yet signed off.
- Release 1.0 is not made. `signoff run --release` needs nothing open;
  `signoff/pending` is empty, but the RTL with the fix is not yet signed
  off, and the single-command run above has not been made.
- The engines are not held in their columns: the columns need 75% density at
  the 52% core (R04).

Both revisions of the RTL at commit `c5ae7ec` are signed off: the base
revision by R16 and the stateless revision by R16s2. The RTL with the decode
counter fix is not yet signed off. Release 1.0 is not made.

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
| `make ci` | reference model tests, case check, unit benches, the stateless revision's bench (`make eco-bench`), sign-off function checks with coverage and mutants for both revisions, flow through placement, early sign-off, floorplan check |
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
| `make eco-rtl`, `make eco-bench`, `make eco-layout` | the stateless revision: patched RTL, its bench, and its edit of the routed base |
| `make proof-mutant18` | SBY proof that the base revision's surviving mutant changes no output (about 25 minutes, outside CI) |
| `make proof-mutant20` | SBY proof that the stateless revision's second survivor changes no output (about 6 minutes, outside CI) |
