.. ===========================================================================
.. r05_rtl_place.rst : placement of the RTL with the stage checks
.. ===========================================================================

=================================================
R05 Placement of the RTL with the stage checks
=================================================

1. Run
======

The complete RTL went through every flow target from synthesis to the early
sign-off, each timed on its own, with 8 threads. The RTL was copied aside for
the run, so that edits landing meanwhile could not restart it.

.. image:: r05_rtl_place.png

2. Fixes in this run
====================

The self-test of the stage checks found that the buffers added by placement
and repair had no supply nets, because ``global_connect`` ran only in the
power grid stage::

   failed as it must, supply pins: 6779 supply pins off their net, first load_slew6460/VDD ...

Both placement stages now run ``global_connect`` and check every supply pin.
``check_power_grid`` is run only after legalization, because it reports every
cell of a global placement as unconnected (PSM-0039, then PSM-0069). After the
fix the self-test's broken copy had exactly the one pin it had cut::

   failed as it must, supply pins: 1 supply pins off their net, first PHY_EDGE_ROW_218_1_Right_5561/VDD

3. Synthesis
============

The synthesized cells and Liberty area of each module are listed in the
following table. The areas exclude the macros.

======================= ========= ============ ============= ===============
Module                  Instances Cells each   Area each um2 Area total um2
======================= ========= ============ ============= ===============
``ingress_dispatch``    1         13,313       2,168.6       2,168.6
``lzs_engine`` shell    4         3,262        424.4         1,697.4
``copy_engine``         4         3,566        401.3         1,605.4
``bit_parser``          4         2,449        280.2         1,120.8
``swap_sequencer``      1         4,780        852.5         852.5
``core_regs``           1         1,314        179.8         179.8
``apb_regs``            1         1,233        158.5         158.5
``egress_merge``        1         849          119.7         119.7
others                  \-        \-           \-            14.9
total                   \-        58,690       \-            7,917.9
======================= ========= ============ ============= ===============

The total counts the 12 macros among its cells. The plan expected 43,500
cells and 6,500 um2.

4. Results
==========

The figures of the placed design are listed in the following table.

=================================== ==========================
Item                                Value
=================================== ==========================
die                                 219.024 x 146.880 um
core                                214.704 x 142.560 um
utilization at floorplan            52.06%
utilization at placement            51.87%
cells after placement, taps apart   55,924
worst setup slack before repair     -60.9 ps (190 endpoints)
total negative slack before repair  -7,452.5 ps
worst setup slack after repair      0.1 ps
total negative slack after repair   0
worst hold slack, ideal clocks      -7.6 ps (55 endpoints)
SLVT share                          below 0.1%
worst region density                64.9% (north west gap)
global route overflow               532 (M6 307, M4 126)
global route wire length            779,789 um
=================================== ==========================

Before repair every failing endpoint ran from an ingress port into the
ingress dispatcher. The ports feed the framing and context logic directly,
up to 14 levels deep (``in_ctx[0]`` to ``u_ingress/packet_state[17]_reg``),
in the 578 ps that remain after the 500 ps input budget and the 33 ps
uncertainty::

   start                start    end        worst ps  endpoints  TNS ps
   port                          u_ingress     -60.9        190  -7452.5

After repair the endpoints within 50 ps of failing were::

   port                 u_ingress                       0.1   178
   u_ingress            g_engine[*].u_engine/u_parser   2.3     4
   g_engine[*].u_engine u_ingress                       8.8    26

The density of each region is listed in the following table.

====================== ============ ========= ===========
Region                 Rows um2     Cells um2 Density
====================== ============ ========= ===========
north west gap         3,391.2      2,200.2   64.9%
north middle gap       1,718.0      1,006.7   58.6%
north east gap         825.6        276.9     33.5%
south column 0         2,380.2      1,383.6   58.1%
south column 1         2,361.4      1,339.8   56.7%
south column 2         2,380.4      1,395.3   58.6%
south column 3         2,367.2      1,248.7   52.8%
each pin channel       101 to 272   7 to 18   6% to 7%
====================== ============ ========= ===========

The pin channels hold only taps and end caps.

The overflow lies in engine columns 1 and 2 (148 and 236) and in the history
channels 1 and 2 (16 and 36).

5. Checks
=========

The run times and results of the targets are listed in the following table.

============================= ======== ========================================
Target                        Seconds  Result
============================= ======== ========================================
``synth``                     66       58,690 cells
``floorplan``                 7        52.06%
``scan``                      5        11,641 scan flops, 6 flops left out
``pdn``                       34       both nets connected
``global_place.odb``          620      8 chains, no unconstrained endpoint
``place``                     93       legal, supplies connected
``place-report``              261      figures above
``check-floorplan``           12       every item passed
``check-floorplan-selftest``  13       failed on the broken copy, as it must
``flow-checks-selftest``      11       all 4 checks failed on bad inputs
``early`` sign-off            64       PARTIAL, all 5 early checks passed
============================= ======== ========================================

A clean ``make flow-ci`` in a fresh build folder, from synthesis through the
floorplan check, took 14 min 15 s and passed with the same utilization
(51.87%) and chain count.

6. Not checked
==============

Hold, clock latency, skew and slew wait for the clock tree. The SRAM arcs rest
on typical-only views, so slack through them is an estimate. Global routing
left out the clock and ``scan_en``.
