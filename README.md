# lzs_decomp

`lzs_decomp` is the multichannel LZS decompressor of an access router and VPN
gateway SoC. It decompresses stateful LZS (2 KB window) for 16 contexts whose
histories persist across packets. Compressed beats enter on a 64-bit
credit-paced stream on the west edge, are decoded by four engines at one token
per engine per cycle, and leave as decompressed beats on the east edge. The
block is built in ASAP7 at 900 MHz with 12 SRAMs (8 history banks, 4 context
store banks) and an APB3 slave on its own 200 MHz clock.

![Placement of lzs_decomp: four context banks along the north edge, four history pairs under them, engine logic in the south band](runs/r05_rtl_place.png)

The picture is the trial placement at 1.111 ns (run R05 in `runs/`): context
banks along the north edge, a mirrored history pair per engine under them,
engine logic across the south band, ingress logic in the north-west gap.

## Targets and results

The targets are those of the specification. The bench, coverage and mutant
figures come from `signoff run --only lock,design,bench,coverage,mutants` on
commit `b476332` (RTL `a097e17`), the placement figures from run R05 (commit
`69c7f85`), the routed figures from R08 (the first pass, routed and filled at
commit `f7c5a0e`) and R09 (the clock tree built by script, commit `7a958cd`,
signed off as routed without its ECO stage), each read by the whole
`signoff run` in both modes, and the last global-route figures from R10
(commit `2d0d5ff`). `runs/signoff.csv` holds R09's figures. The block is not
signed off.

| target | specification | measured | run |
|---|---|---|---|
| sustained throughput, 576-byte all-literal packets | at least 3.1 tokens per cycle | 3.22 | bench `test=workload` |
| match latency, port to port | at most 6 cycles | 6 (138 probes) | bench `test=latency` |
| exchange of a 2 KB history | at most 140 cycles | 133 | unit bench `swap_sequencer` |
| core clock at SS, setup at placement | 1.111 ns, WNS no worse than -55 ps | WNS +0.1 ps, TNS 0 | R05 |
| setup at SS, routed (sign-off) | not negative | -63.0 ps, 122 endpoints, TNS -1.963 ns (R08: -53.8 ps) | R09 |
| hold at TT and FF, routed (sign-off) | not negative | -13.9 ps (4 endpoints), -21.1 ps (14), scan_in[3] to its chain | R09 |
| clock insertion at SS, skew | at most 350 ps, within 80 ps | 400.9 ps; 109.3 / 95.7 / 88.2 ps at SS / TT / FF, routed | R09 |
| port registers from the mean clock arrival | within 55.6 ps | pass (R08: 144.7 ps) | R09 |
| clock-pin slew at TT | at most 60 ps | pass (R08: 223.1 ps) | R09 |
| data slew | at most 320 ps | 255 pins over at SS, worst 418 ps (R08: 703) | R09 |
| buffer at every switching port | every port | pass (R08: 25 ports without) | R09 |
| utilization by the 52% definition | 52% at the trial netlist; regions at most 70% | 52.06% at R05; 58.00% routed | R05, R09 |
| region density | at most 70% | 81.1% in the north-west gap, routed; 74.7% at global route of R10 | R09, R10 |
| hold cells at SRAM inputs | about one per input (2,216) | 50, routed | R09 |
| scan shift through every chain, four-state reset | no mismatch, no X | pass on the routed netlist | R09 |
| placed cells | about 50,000 | 63,889 routed (taps excluded); 60,165 at global route of R10 | R09, R10 |
| SLVT share | at most 28% | 1.32%, routed | R09 |
| global route overflow, detailed route | none | 0 overflow; 1 M4 spacing short at one SRAM pin | R09 |
| static IR drop | at most 3% per rail | 1.37% VSS, 0.87% VDD (R09: check stopped, see status) | R08 |
| DRC deck, LVS (metal traced to pins) | clean | pass, pass | R09 |
| power, workload at TT | not limited | 60.5 mW (SRAMs at model estimates) | R08 |
| gate-level simulation | every run passes | 22 of 22 on the synthesized netlist | R09 |
| coverage of lines and branches | 90% each | 100% and 99.83% | function checks |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | function checks, R09 |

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
  with budgets and floorplan, integration notes, review table.
- Reference model and generated cases (`model/`, `tests/cases/`).
- Full-size RTL (four engines, 12 SRAMs) with unit benches, and the top-level
  bench passing all eleven runs on the RTL, with coverage and mutants in CI.
- Constraints for `func` and `shift`, and the sign-off configuration for both
  modes: crossings, inserted scan ports, unread APB bits.
- Flow stages from synthesis to GDS as make targets (`make gds`), the
  hand-off views (`make views`), and `make signoff`, which runs the flow, the
  own checks and the whole sign-off.
- Routed, filled GDS of the frozen RTL (R08, and R09 with the clock tree
  built by script), each read by the whole `signoff run` in `func` and
  `shift`. On R09, DRC, LVS, gate-level simulation, equivalence, crossings,
  port skew, clock-pin slew and port buffers pass.
- Gate-level simulation of the synthesized netlist passes every run from all
  four starts. The bench assigns every DUT input from module-level code,
  because the sign-off's gate simulation does not wake a clock gate's latch
  on a write made inside a class method.
- Own checks, each seen to fail on a bad input by its self-test target: scan
  shift through every chain (`make scan-shift`), four-state reset simulation
  (`make reset-sim`), utilization, SLVT share, insertion and skew
  (`make metrics`), region density and hold cells per SRAM (`make regions`),
  and the floorplan and scan check.

Open (every sign-off miss stands in `signoff/pending`, figures from R09):
- Setup misses by 63.0 ps at SS (122 endpoints) on routed parasitics, 67 ps
  worse than the global-route estimate; hold by 21.1 ps at FF (14
  endpoints, scan_in[3] into its chain).
- The ECO stage (`flow/eco.tcl`) has not run to its end on any database. Its
  route stops on pins left without an access point (DRT-1231); the stage now
  clears their neighbourhood and routes again, which was seen to work once.
  R09 was signed off without it, so its setup, hold and data slew (255 pins
  over 320 ps) had no repair on routed parasitics.
- Power and IR drop stopped on R09, and 196 nets read partial parasitics: the
  port buffers carried bus brackets in their instance names. The flow now
  names them with underscores; not yet rerun.
- Clock tree: 400.9 ps of insertion and 109.3 ps of register skew at SS
  routed (limits 350 and 80). Port skew and clock-pin slew now pass.
- One M4 spacing short at the same SRAM pin in R08 and R09.
- The north-west gap is at 81.1% routed (R09) and 74.7% at global route with
  the scan chains ordered along the tree (R10), over the 70% limit.
- R10 (scan chains ordered along the clock tree) is not routed.
- The clock balancing of the tree stage calls the arrival procedure of the
  sign-off's SDC helper, which is internal to that helper.
- Mutant survivors: the write-clock gate enable of a history bank (seen only
  in scan shift), the extension-take term of the copy engine, and the parser's
  reserved-offset flag.
- The engines are not held in their columns: the columns need 75% density at
  the 52% core (R04).
- The dispatcher (13,313 cells) and swap sequencer (4,780) are far above the
  plan's estimates.

The block is not signed off.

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
Icarus Verilog 13 and KLayout. CI installs `make`, `python3` and `rsync` from
Debian, and `make model` needs Debian's `rumur`.

## Commands

| command | what it does |
|---|---|
| `bash .ci/run` | the CI test command: `make ci` after installing packages |
| `make ci` | reference model tests, case check, unit benches, the stateless revision's bench (`make eco-bench`), sign-off function checks with coverage and mutants, flow through placement, early sign-off, floorplan check |
| `make unit` | unit benches |
| `make model` | protocol models (rumur), outside CI |
| `make place` | synthesis, floorplan, power grid, scan, placement |
| `make gds` | every stage to the routed, repaired (ECO) and filled database and its GDS |
| `make views` | LEF, Liberty and SPEF per corner, netlists and SDC per mode |
| `make signoff` | the flow to GDS, the views, the own checks and `signoff run` in both modes (hours, outside CI) |
| `make scan-shift`, `make reset-sim` | scan shift through every chain on the final netlist; four-state reset simulation |
| `make congestion` | picture of the global router's congestion map from `grt.odb` |
| `make metrics`, `make regions` | utilization, SLVT share, insertion and skew per corner and mode; region density and hold cells per SRAM |
