# lzs_decomp

`lzs_decomp` is the multichannel LZS decompressor of an access router and VPN
gateway SoC. It decompresses stateful LZS (2 KB window) for 16 contexts whose
histories persist across packets. Compressed beats enter on a 64-bit
credit-paced stream on the west edge, are decoded by four engines at one token
per engine per cycle, and leave as decompressed beats on the east edge. The
block is built in ASAP7 at 900 MHz with 12 SRAMs (8 history banks, 4 context
store banks) and an APB3 slave on its own 200 MHz clock.

![Routed lzs_decomp: four context banks along the north edge, four history pairs under them, engine logic in the south band](runs/r11_routed.png)

The picture is the routed block of run R11 (`runs/r11_closure.rst`): context
banks along the north edge, a history pair per engine under them, engine
logic across the south band, ingress logic in the north-west gap.

## Targets and results

The targets are those of the specification. The bench, coverage and mutant
figures come from `signoff run --only lock,design,bench,coverage,mutants` on
commit `b476332` (RTL `a097e17`) and, for the mutants, a mutants-only run on
commit `60f35c0`. The placement figures come from run R05 (commit `69c7f85`).
The routed figures come from R11 (flow of commit `ffd7a76`, read by the
whole `signoff run` in both modes as routed from a checkout at commit
`0b3e0bb`, and after its ECO stage (commit `1077c58`) from a checkout at
commit `f8b401f`), with R09 (commit `7a958cd`) for comparison, and the
clock tree by sectors from R13 at global route (commit `9e67dd1`).
`runs/signoff.csv` holds the figures of R11 after its ECO stage. The block is not signed off.

| target | specification | measured | run |
|---|---|---|---|
| sustained throughput, 576-byte all-literal packets | at least 3.1 tokens per cycle | 3.22 | bench `test=workload` |
| match latency, port to port | at most 6 cycles | 6 (138 probes) | bench `test=latency` |
| exchange of a 2 KB history | at most 140 cycles | 133 | unit bench `swap_sequencer` |
| core clock at SS, setup at placement | 1.111 ns, WNS no worse than -55 ps | WNS +0.1 ps, TNS 0 | R05 |
| setup at SS, routed (sign-off) | not negative | +0.8 ps after the ECO stage (before it: -39.8 ps, 21 endpoints; R09: -63.0 ps) | R11 |
| hold at TT and FF, routed (sign-off) | not negative | +15.3 ps at TT, +8.0 ps at FF after the ECO stage (before it: -3.3 ps at FF) | R11 |
| clock insertion at SS, skew | at most 350 ps, within 80 ps | 378.6 ps; 68.2 / 53.1 / 47.4 ps at SS / TT / FF, routed (R09: 400.9 ps, 109.3 ps); sector tree 296.8 ps, 63.2 / 56.3 / 55.1 ps at global route | R11, R13 |
| port registers from the mean clock arrival | within 55.6 ps | pass | R11 |
| clock-pin slew at TT | at most 60 ps | pass | R11 |
| data slew | at most 320 ps | none over, worst 304 ps after the ECO stage (before it: 35 pins; R09: 255) | R11 |
| buffer at every switching port | every port | pass | R11 |
| utilization by the 52% definition | 52% at the trial netlist; regions at most 70% | 52.06% at R05; 57.21% routed | R05, R11 |
| region density | at most 70% | 70.9% in the north middle gap, north-west gap 66.7%, routed (R09: 81.1% north-west) | R11 |
| hold cells at SRAM inputs | about one per input (2,216) | 183, at global route | R11 |
| scan shift through every chain, four-state reset | no mismatch, no X | pass on the routed netlist | R11 |
| placed cells | about 50,000 | 62,133 routed (taps and fill excluded) | R11 |
| SLVT share | at most 28% | 2.20%, routed | R11 |
| global route overflow, detailed route | none | 0 overflow, 0 violations (R09: one M4 short) | R11 |
| static IR drop | at most 3% per rail | 1.36% VSS, 1.12% VDD | R11 |
| DRC deck, LVS (metal traced to pins) | clean | pass, pass | R11 |
| power, workload at TT | not limited | 63.0 mW (SRAMs at model estimates) | R11 |
| gate-level simulation | every run passes | 22 of 22 | R11 |
| coverage of lines and branches | 90% each | 100% and 99.83% | function checks |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 (the survivor shown equivalent by a proof on the copy engine alone, not committed) | mutants run, `60f35c0` |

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
- Routed, filled GDS of the frozen RTL (R08, R09 and R11), each read by the
  whole `signoff run` in `func` and `shift`. On R11, routing (no violation),
  parasitics, power, IR drop, DRC, LVS, gate-level simulation, equivalence,
  crossings, port skew, clock-pin slew, port buffers and register skew pass.
- The outline is fixed at the frozen die (219.456 x 146.880 um), and the
  floorplan check fails on any other.
- Gate-level simulation of the synthesized netlist passes every run from all
  four starts. The bench assigns every DUT input from module-level code,
  because the sign-off's gate simulation does not wake a clock gate's latch
  on a write made inside a class method.
- Mutants: 29 of 30 and 20 of 20 are caught. The survivor, the copy engine's
  extension-take term, was shown by a proof on the copy engine alone to
  change no output (the proof was run outside the repository and is not
  committed).
- Own checks, each seen to fail on a bad input by its self-test target: scan
  shift through every chain (`make scan-shift`), four-state reset simulation
  (`make reset-sim`), utilization, SLVT share, insertion and skew
  (`make metrics`), region density and hold cells per SRAM (`make regions`),
  and the floorplan and scan check.

Open (every miss stands in `signoff/pending`, figures from R11):
- The whole `signoff run --record` on R11 after its ECO stage, from a
  checkout at commit `d97dac5`, ends SIGNOFF PASS in both modes (setup
  +0.8 ps at SS, hold +8.0 ps at FF, no slew miss, no route violation, DRC,
  LVS, IR, power), and `runs/signoff.csv` holds its figures. The block is
  not signed off, because two own checks fail (clock insertion and the north
  middle gap, below), and `make signoff` has not been run as one command.
- The ECO stage (`flow/eco.tcl`) takes out every signal wire and routes
  again from the kept guides in one pass: 120 minutes at 14 threads and
  29.7 GB on R11. It must never run beside the sign-off, which took the
  memory of its first attempt.
- Clock insertion is 378.6 ps at SS routed (limit 350). The tree by sectors
  with balancing on the global routes reads 296.8 ps and 63.2 ps of skew at
  global route (R13), once the clock loads that could be reached only across
  a macro were handed to other drivers (R12 read 112.1 ps of skew). It is not
  yet routed.
- The north middle gap is at 70.9% routed (72.5% in R12 at global route),
  over the 70% limit. Rows of that gap are now reserved during global
  placement, which gave 61.2% after the tree stage in a trial (every region
  within 65.5%), not yet run to global route.
- R12 and R13 are not routed.
- The engines are not held in their columns: the columns need 75% density at
  the 52% core (R04).
- The dispatcher (13,313 cells) and swap sequencer (4,780) are far above the
  plan's estimates, and the block has 62,133 routed cells against about
  50,000 planned.
- The decode counter after a decode error in the last data beat followed by
  an empty EOP beat differs by error kind (an offset error counts one decode
  error, a reserved offset none). The specification does not rule on it, and
  the bench does not test it.
- The stateless revision (`eco/`): specification, RTL patch and bench are in
  place (`make eco-rtl`, `make eco-bench`); its ECO script on the routed
  database, its sign-off configuration and its hand-off views are not.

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
Icarus Verilog 13 and KLayout. CI installs `make`, `python3`, `rsync`, `gzip` and `patch` from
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
