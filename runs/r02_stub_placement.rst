.. ===========================================================================
.. r02_stub_placement.rst : flow bring-up, keep-outs and placement
.. ===========================================================================

==========================================
R02 Flow bring-up: keep-outs and placement
==========================================

1. Run
======

The stand-in top of R01 was placed three times, to set the halo, the pin
channel widths and the handling of the channel keep-outs. Each run was judged
by the placer's free area, by the floorplan check and by the per-region
density report.

.. image:: r02_stub_placement.png

2. Faults and fixes
===================

With a 1.08 um halo and pin channels sized for five hold buffers per SRAM
input (6.05 um between context banks, 7.34 um between history banks), the 52%
core left too little free area::

   [INFO GPL-1003] Available Free Area          9728.5196
   [INFO GPL-1004] Minimum Feasible Density        0.7200 (cell_area / free_area)

The halo went to 0.54 um, which keeps one row clear of every macro edge, and
the channels are sized for two hold cells per input, since the delay cells
HB1xp67 to HB4xp67 are free for hold repair. Both channels are then 4.32 um.

The soft blockages over the channels did not keep logic out. After detailed
placement the channels held 117 to 356 cells each, among them AO21, NAND2 and
scan flops. The blockages are now hard while cells are placed and soft again
afterwards, so that hold buffers can use the channels later. Global placement
still leaves cells in the channels, and legalizing them failed at the default
reach::

   [INFO DPL-0034] Detailed placement failed on the following 232 instances:
   [ERROR DPL-0036] Detailed placement failed.

The legalizer now has a reach of 100 um, because a cell high in a store
channel is up to 80 um from the nearest free row.

The functional SDC holds ``scan_en`` at 0, and repair then leaves its net
alone (10,257 pins on one port). The case is released for ``repair_design``
and set again after it, which gave the enable a tree of about 340 buffers.

3. Results
==========

The figures before and after the changes are listed in the following table.

=============================== ============== ==============
Item                            Before         After
=============================== ============== ==============
halo                            1.08 um        0.54 um
channel, context banks          6.05 um        4.32 um
channel, history banks          7.34 um        4.32 um
free area at global placement   9,728 um2      10,831 um2
minimum feasible density        0.72           0.64
cells in pin channels           28 to 356      0
worst region density            \-             60.7%
utilization at placement        \-             52.65%
worst setup slack (SS, ideal)   85.7 ps        80.4 ps
=============================== ============== ==============

The floorplan check passed every item on this run, and failed as it must on a
copy with ``in_valid`` moved to the east edge and one history bank turned to
N::

   FAIL pairs: history banks of engine 0 are R0 and R0, not FN and N
   FAIL halos: 129 rows and 268 cells within the halo of a macro
   FAIL pins: in_valid is on the east edge, not the west

4. Not checked
==============

Global routing after placement gave 4,400 of overflow, mostly on M4 and M6
around the stand-in's swap buses, which the block does not have. The
stand-in's timing is not the block's.
