.. ===========================================================================
.. r20_gate_stage.rst : base revision with port gates on the second stage
.. ===========================================================================

================================================
R20 Base Revision, Port Gates on the Second Stage
================================================

1. Run
======

R20 is the RTL of commit ``c700f1d`` laid out by ``make gds`` from an empty
build folder with R19's flow, unchanged up to the threshold swap stage. The
RTL differs from R19's in two places. Every port gate reads its
synchronizer's second stage (``gate_rst_n`` of ``reset_sync``) in place of
the output that ``scan_mode`` bypasses, so that no reset port reaches an
output or a unit combinationally in the shift mode, where R19 failed by
3.24 ns. The register block also keeps ``apb_psel`` while it is itself in
reset, because with the gate on the second stage a read started just after
``presetn`` rose in ``scan_mode`` was never sampled (the top-level bench's
protocol run read 0 from ``ID``).

The function groups of the sign-off passed on this RTL before the layout
(bench 16 of 16, 3.22 tokens per cycle, coverage, mutants with the known
survivor 18), as did both revisions' benches (``eco-bench`` 27 of 27, the
stateless revision's function sign-off), ``make unit``, ``make reset-sim``,
``make bench-long`` and ``make eco-edits`` on R20's synthesized netlist (26,
21 and 16 cells, each edit proved).

2. Stages
=========

The stages are compared with R19 in the following table.

=================== ========= ===================== =====================
Stage               Threads   R19                   R20
=================== ========= ===================== =====================
synthesis through   8         18 min                13 min
placement
placement slack     8         +0.4 ps               +0.5 ps
spare stage         8         1.1 min, 1,386 cells  1 min, 1,386 cells
                              (58,472 core cells)   (58,437 core cells)
tree and repair     8         setup +12.2 ps, hold  setup +18.8 ps, hold
                              +8.9 ps; 2,060 gate   +8.8 ps; 2,062 gate
                              copies, 725 hold      copies, 752 hold
                              buffers               buffers
global route        8         0 overflow, setup     0 overflow, setup
                              +18.8 ps, hold        +11.4 ps, hold
                              -11.1 ps              -4.2 ps (1 endpoint)
detailed route      12        115 min, 0 violations 68 min, 0 violations
                              after 30 passes       after 22 passes,
                                                    27.4 GB peak
ECO stage           14        63 min (reroute 56),  about 50 min (reroute
                              setup +10.1 ps, hold  42.3), setup +8.8 ps,
                              +6.9 ps               hold +8.0 ps, 1 slew
                                                    miss
``make gds``                  4 h 9 min             2 h 48 min
=================== ========= ===================== =====================

The global router's final report, with 859,494 um of wire:

::

  M2   473848  236805  49.97%  0 / 0 / 0
  M3   724618  338197  46.67%  0 / 0 / 0
  M4   599263  197534  32.96%  0 / 0 / 0
  M5   725579  176213  24.29%  0 / 0 / 0
  M6   688705  231719  33.65%  0 / 0 / 0
  M7   712711   64329   9.03%  0 / 0 / 0

The congestion map from ``grt.odb`` (``make congestion``):

.. image:: r20_congestion.png

The detailed route's violation counts after each pass read::

  46304 12772 11426 1446 716 368 185 149 147 145 54 38 26 19 16 13 13 13
  7 7 7 0

The routed extraction gave setup +2.7 ps at SS and hold +2.2 ps at FF
before the ECO stage's repair, which inserted 9 buffers for slew and
capacitance and 14 hold buffers, and rerouted 3,912 signal and 281 clock nets
with every other wire kept (60,274 nets), clean in one start.

3. Sign-off and the slew miss
=============================

``make views`` (8 minutes) and the own checks ran on the final database, and
every own check passes (section 4). The first ``signoff run`` (11 minutes)
passed 28 checks, the ``shift`` mode's slack among them, and failed one
item of ``electrical``::

  fail slew/func/SS: 1 pins over; worst u_swap/write_data[72]_reg/D 0.3278 ns (at most 0.32)
  fail slew/shift/SS: 1 pins over; worst u_swap/write_data[72]_reg/D 0.3278 ns (at most 0.32)

The ECO stage's own report named the same pin, 7.82 ps over, which its
repair had met before the reroute. The threshold swap stage
(``flow/eco_vt.tcl``) now also swaps the driver of any pin over the slew
limit to SLVT, in the same footprint and with the same hold guard as its
setup swaps, and fails if a slew miss remains. The stage, the final stage,
the GDS and the views were then redone from the ECO database.

The second ``signoff run signoff/lzs_decomp.toml`` (11 minutes) ended
SIGNOFF PASS, 29 checks passed and frozen, antenna, rebuilt, levels and
faults not applicable. Its figures: setup +8.8 ps at SS and hold +8.0 ps at
FF in ``func``, setup +110.8 ps and hold +8.0 ps in ``shift``, 3.22 tokens
per cycle, 64.5 mW, cell area 9,930.7 um2, gatesim 24 of 24. The record check
passed against ``runs/signoff.csv``, which still holds R18's figures. The own
checks were run again on the swapped database, with the results below.

4. Own checks
=============

The own checks on the final database read as follows.

=============================== ======================== ==============
Check                           R20                      R19
=============================== ======================== ==============
scan shift, 8 chains            pass                     pass
reset simulation, RTL           pass                     pass
reset simulation, netlist       pass on ``6_final.v``    pass
utilization, spares counted     58.63%                   58.64%
SLVT share                      5.86% of 64,187 cells    5.66% of 64,169
insertion at SS                 289.4 ps                 299.2 ps
register skew SS / TT / FF      45.9 / 34.2 / 31.3 ps    47.6 / 30.2 /
                                                         23.8 ps
SRAM clock-pin slew TT / SS     82.1 / 97.1 ps           84.8 / 99.5 ps
worst region                    67.4% (north-west gap)   67.2%
hold cells at SRAM inputs       17                       22
=============================== ======================== ==============

``make scan-skew`` times the paths between ``clk`` and ``pclk`` with the
shift constraints at each corner. The fast corner binds: ``pclk`` may reach
its port up to 96.8 ps after ``clk`` and up to 14.2 ps before it (the hold
slack of the snapshot acknowledge into its synchronizer, and of the
interrupt acknowledge into its own). The integration notes give the table.

.. image:: r20_routed.png

5. Not done
===========

When this record was written, the stateless revision on R20 had not run
and ``runs/signoff.csv`` still held R18's figures, so no release run was
made. Both were done later: R20s (``runs/r20s_stateless_eco.rst``) gives
the stateless edit, the record run and the release run of both revisions.
