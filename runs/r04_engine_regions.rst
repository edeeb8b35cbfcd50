.. ===========================================================================
.. r04_engine_regions.rst : engines held in their columns
.. ===========================================================================

====================================
R04 Engines held in their columns
====================================

1. Run
======

The plan places each engine (input FIFO, parser, copy engine, packer) in a
column of the south band under its history pair. R03b left the engines free,
and the placer spread them. This run repeated R03b's global and detailed
placement on the same power grid database with one placement region per
engine: the column between the midpoints of the neighbouring history pairs,
from the core's south edge to the store row, holding every cell under
``g_engine[e].u_engine``. Other cells were allowed in the regions.

.. image:: r04_engine_regions.png

2. Result
=========

The columns are too small for their engines at the 52% core. The placer
reported for the four regions and the rest::

   [INFO GPL-1004] Minimum Feasible Density        0.7500 (cell_area / free_area)
   [INFO GPL-1004] Minimum Feasible Density        0.7600 (cell_area / free_area)
   [INFO GPL-1004] Minimum Feasible Density        0.7600 (cell_area / free_area)
   [INFO GPL-1004] Minimum Feasible Density        0.7600 (cell_area / free_area)
   [INFO GPL-1004] Minimum Feasible Density        0.7100 (cell_area / free_area)

Timing collapsed, mostly inside the parsers, whose wide window logic had no
room to spread, and on the one-cycle path from the packers to the egress
register at the east edge::

   start                       end                       worst ps  paths
   g_engine[*]/u_parser        g_engine[*]/u_parser        -648.8    101
   u_ingress                   g_engine[*]/u_parser        -549.7     18
   g_engine[*]/u_parser        g_engine[*]/u_hist_even     -364.7      6
   g_engine[*].u_engine        u_egress                    -277.6     66

The figures of both placements are listed in the following table.

=============================== ============== ==============
Item                            R03b (free)    R04 (columns)
=============================== ============== ==============
worst setup slack               -8.4 ps        -648.8 ps
total negative slack            -22.5 ps       -51,694.5 ps
density in an engine column     51% to 60%     75% to 76%
=============================== ============== ==============

3. Decision
===========

The engines stay free. Their copy engines still sit beside their history
banks, which carry the critical SRAM read path. The plan's columns do not fit
the engines of the present RTL (8,540 cells each) at 52% utilization, which is
a fault in the floorplan section of the plan.

4. Not checked
==============

The regions were not tried with a smaller engine share, such as the copy
engines alone, and no global route was run on this placement.
