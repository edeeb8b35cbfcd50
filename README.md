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

The targets are those of the specification. The figures come from commit
`92d34c7`: the bench and mutant figures from `signoff run --only
lock,design,bench,mutants` (run mutfix), the placement figures from run R05
(commit `69c7f85`, same RTL).
Nothing has been routed yet, so every row after placement is open.

| target | specification | measured | run |
|---|---|---|---|
| sustained throughput, 576-byte all-literal packets | at least 3.1 tokens per cycle | 3.22 | bench `test=workload` |
| match latency, port to port | at most 6 cycles | 6 (138 probes) | bench `test=latency` |
| exchange of a 2 KB history | at most 140 cycles | 133 | unit bench `swap_sequencer` |
| core clock at SS, setup at placement | 1.111 ns, WNS no worse than -55 ps | WNS +0.1 ps, TNS 0 | R05 |
| utilization by the 52% definition | 52% at the trial netlist | 52.06% (51.87% placed) | R05 |
| region density at placement | at most 70% | 64.9% (north-west gap) | R05 |
| placed cells | about 50,000 | 55,924 (taps excluded; 58,690 synthesized) | R05 |
| SLVT share | at most 28% | below 0.1% | R05 |
| hold at FF, insertion, skew, IR, DRC, LVS | see the specification | not run | open |
| mutants | 85% of 30, 70% of 20 in control | 27 of 30 (90%), 19 of 20 (95%) | mutfix |

## Status

Closed:
- Protocol models of the context protocol (`make model`).
- Specification (`doc/`): interface, microarchitecture, block specification
  with budgets and floorplan, integration notes, review table.
- Reference model and generated cases (`model/`, `tests/cases/`).
- Full-size RTL (four engines, 12 SRAMs) with unit benches, and the top-level
  bench passing all ten runs on the RTL.
- Constraints for `func` and `shift`, synthesis, floorplan, power grid, scan
  replacement and stitching, placement, and the floorplan and scan check.
- `signoff run --early` on the placed database: lock, placement (taps),
  constrained, exceptions and sdc pass.

Open (listed in `signoff/pending` where the sign-off command judges them):
- Mutants: three survivors over all modules (a write-clock gate enable seen
  only in scan shift, an extension-take term in one copy engine that reads as
  equivalent but is unproved, and the credit return round-robin, which no
  test yet aims at) and one in control logic (the parser's reserved-offset
  flag, whose error the copy engine's offset check also raises).
- Clock tree, routing, GDS and the full sign-off in both modes are not run.
  Coverage, gate-level simulation, equivalence, crossings, power and IR are
  not run.
- Protocol models (`make model`, rumur, outside CI): the messages model and
  the dispatcher pipeline model, held to the dispatcher as built, pass all ten
  configurations (about 20 minutes on 3 threads; `model/protocol/README.rst`
  lists the states and what the cut-down sizes leave out).
- Global routing after placement shows 532 of overflow (R05, M6 and M4 in
  engine columns 1 and 2), and the engines are not held in their columns: the
  columns need 75% density at the 52% core (R04).
- Synthesis merges the top's per-unit reset flops into one (R03).

The block is not signed off.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file; top `lzs_decomp` |
| `sim/` | simulation models of the kit's SRAMs and clock gate (never synthesized) |
| `tb/` | self-checking top-level testbench (`lzs_decomp_tb`) |
| `tests/unit/` | unit benches of the RTL units (`make unit`) |
| `tests/cases/` | generated LZS test streams and expected results (`make cases`) |
| `model/` | bit-exact LZS reference model and compressor; `model/protocol/` Murphi models (`make model`) |
| `constraints/` | SDC by mode: `func.sdc`, `shift.sdc` |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages |
| `scripts/` | CI driver and the project's own floorplan and scan check |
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
| `make ci` | reference model tests, case check, unit benches, sign-off function checks with mutants, flow through global placement, early sign-off, floorplan check |
| `make unit` | unit benches |
| `make model` | protocol models (rumur), outside CI |
| `make place` | synthesis, floorplan, power grid, scan, placement |
