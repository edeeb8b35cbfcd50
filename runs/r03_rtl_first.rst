.. ===========================================================================
.. r03_rtl_first.rst : first placement of the block's RTL
.. ===========================================================================

=================================
R03 First placement of the RTL
=================================

1. Run
======

The block's RTL went through synthesis and placement twice. Run R03a used
every unit's RTL but the ingress dispatcher, whose file had not been written
yet, with a stand-in of the same ports and a 32-beat queue. Run R03b used the
complete RTL. Both used the flow of R02 unchanged.

.. image:: r03_rtl_first.png

2. Findings
===========

Synthesis of the complete RTL gave 55,509 cells, 7,381 um2 by Liberty area
(7,609 um2 by LEF outline), against the plan's 43,500 cells and 6,500 um2. The
ingress dispatcher is the largest difference (13,116 cells against 7,000 in
the plan). Timing-driven global placement removed about 4,700 of the
synthesis buffers, so 53,029 cells remained after placement and repair.

Placement left 196 failing endpoints before ``repair_timing``, and 7 after.
The worst paths start in the copy engines and end at the egress register,
through the packer and the merger in one cycle::

   start                       end        worst ps  paths  total ps
   g_engine[*].u_engine/u_copy u_egress       -8.4      5     -19.8
   port                        u_ingress      -2.6      2      -2.7

Synthesis merged the registered reset tree of the top level into one flop
(``core_rst_common_n_reg``), because the copies for each unit have equal
inputs. Repair then buffered its net. The RTL keeps the copies only if they
are marked to be kept.

The engines are not placed in columns under their history pairs. The copy
engines sit next to the banks but are pulled east towards the egress port
(engine 0's copy engine at x = 93 um, 60 um from its banks), and the parsers
follow the beat bus from the ingress dispatcher (engine 3's parser in the
north middle gap). R04 tried to hold each engine in its column.

3. Results
==========

The figures of both runs are listed in the following table.

================================= ================== ==================
Item                              R03a               R03b
================================= ================== ==================
cells after synthesis             50,973             55,509
die                               211.2 x 140.4 um   215.1 x 146.9 um
utilization at placement          \-                 51.91%
worst setup slack                 0.1 ps             -8.4 ps
total negative slack              0                  -22.5 ps
failing endpoints                 0                  7
worst region density              \-                 65.1%
global route overflow             \-                 838
SLVT share                        \-                 0.0%
================================= ================== ==================

The global route overflow lies in engine columns 1 and 2 (333 and 242) and
under the store row outside the named regions (222). The worst region is the
north west gap, which holds the ingress dispatcher. A rebuild on the RTL of a
few minutes later (WNS -0.8 ps) passed the floorplan check and the early
sign-off (lock, placement, constrained, exceptions and sdc).

4. Not checked
==============

Hold is not judged before the clock tree. The SRAM arcs come from the
typical-only views, so the slack through them is an estimate.
