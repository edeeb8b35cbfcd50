.. ===========================================================================
.. r01_stub_floorplan.rst : flow bring-up, floorplan and power grid
.. ===========================================================================

=========================================
R01 Flow bring-up: floorplan and grid
=========================================

1. Run
======

The flow was brought up on a stand-in top, kept outside the repository, with
the ports and hierarchy of the block, the 12 macros at their instance names and
41,767 cells (5,703 um2) of register logic. It ran synthesis, floorplan, scan
and power grid. The runs stopped three times before the power grid passed.

.. image:: r01_stub_floorplan.png

2. Faults and fixes
===================

The project's synthesis script stopped at its first register step, because
``rename`` inside the Yosys Tcl interpreter is Tcl's own command::

   ERROR: TCL interpreter returned an error: wrong # args: should be "rename oldName newName"

It is now called as ``yosys rename -wire``.

The platform's row cutter (``tapcell -halo_width_*``) left rows under the
context banks. Where a bank's halo overlapped a history bank's halo in y, the
rows at the bank's foot were cut only for the history bank (a row at x = 100
um still reached y = 51.03 um, inside bank 1). The floorplan now cuts the rows
itself with merged intervals before the taps go in, and the rows then stop at
y = 48.6 um.

pdngen built no via stack between parallel M6 and M8 straps, so it dropped
every M6 strap and failed::

   [WARNING PDN-0178] Remaining channel (2.1600, 2.1510) - (200.4480, 133.9290) on M6 for nets: VSS, VDD
   [ERROR PDN-0179] Unable to repair all channels.

Sparse M7 straps (0.544 um at 21.6 um) now carry M6 up to M8. The history
banks are narrower than that pitch, so their macro grid carries its own M7
straps. With the 4.32 um pin channels of R02 the rows inside the channels
found no M5 strap, so the core M5 pitch went from 5.4 to 2.7 um and the macro grids' halo
from 1.0 to 0.27 um. Both supply nets then passed ``check_power_grid``.

The cut pitches above M6 (0.078 um for V6 and V7, 0.114 um for V8) were read
back from the database: V6 and V7 cuts are 32 nm at 46 nm spacing, V8 cuts 40
nm at 74 nm spacing.

3. Results
==========

The floorplan figures of the final bring-up run are listed in the following
table.

================================== ============
Item                               Value
================================== ============
netlist cell area                  5,702.6 um2
scan twin extra area               736.9 um2
tap area                           174.9 um2
macro area                         13,419.2 um2
core                               198.288 x 131.760 um
die                                202.608 x 136.080 um
utilization, cells over free core  52.05%
utilization, macros counted        76.68%
================================== ============

4. Not checked
==============

The stand-in's logic does not resemble the block's, so its timing and
congestion say nothing about the design. Via spacing below M6 follows the
platform's default grid and was not read back.
