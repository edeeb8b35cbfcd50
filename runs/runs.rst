.. ===========================================================================
.. runs.rst : implementation runs of lzs_decomp
.. ===========================================================================

====================
lzs_decomp Run Table
====================

1. Runs
=======

Every run that decided something has its own record beside this table.
Timing is at the slow corner (SS, 0.63 V, 100 C) with ideal clocks, 5% OCV and
33 ps of setup uncertainty on the 1.111 ns clock. SRAM arcs rest on
typical-only abstract views, so every slack through them is an estimate.
Overflow is the global router's total after placement. Area and cell count
are standard cells without taps.

The runs are listed in the following table.

===== ============ ============ ======= ======= ======= ======== ===== ========= ======== ======================
Run   Netlist      Stage        WNS ps  TNS ps  Hold ps Overflow DRC   Area um2  Cells    Record
===== ============ ============ ======= ======= ======= ======== ===== ========= ======== ======================
R01   stand-in     power grid   \-      \-      \-      \-       \-    5,703     41,767   r01_stub_floorplan
R02a  stand-in     placement    85.7    0       \-      \-       \-    \-        \-       r02_stub_placement
R02b  stand-in     placement    80.4    0       -5.3    4,400    \-    6,515     40,563   r02_stub_placement
R03a  RTL, ingress   placement    0.1     0       \-      \-       \-    \-        \-       r03_rtl_first
      stand-in
R03b  RTL          placement    -8.4    -22.5   -7.6    838      \-    \-        53,029   r03_rtl_first
R04   RTL          placement    -648.8  -51,695 \-      \-       \-    8,820     56,598   r04_engine_regions
R05   RTL          placement    0.1     0       -7.6    532      \-    8,733     55,924   r05_rtl_place
R06   RTL          clock tree   11.0    0       7.3     0        \-    \-        \-        r06_clock_tree
R07   frozen RTL   global route -37.0   \-      -57.7   0        22     10,060    66,733   r07_first_pass
R08   frozen RTL   routed       -53.8   -2,566  -34.2   0        1      10,063    66,744   r08_routed_signoff
R09   frozen RTL   routed       -63.0   -1,963  -21.1   0        1      9,823     63,889   r09_clock_rebuilt
R10   frozen RTL   global route 2.3     0       -8.7    0        \-     \-        60,165   r10_scan_order
R11   frozen RTL   routed       -39.8   -281    -3.3    0        0     9,686     62,133   r11_closure
R11e  frozen RTL   ECO stage    7.9     0       8.0     0        0     \-        \-       r11_closure
R12   frozen RTL   global route -8.6    \-      -9.0    0        \-     \-        62,436   r12_sector_tree
R13   frozen RTL   global route -20.5   \-      -1.0    0        \-     \-        \-       r13_clock_balance
R14   frozen RTL   routed       9.1     0       -35.0   0        0     9,796     63,220   r14_full_flow
R15   frozen RTL   global route 2.1     \-      -6.9    0        \-     \-        62,657   r15_clock_tree
R16   frozen RTL   routed       13.1    0       7.4     0        0     9,725     62,668   r16_signoff
R16s  stateless    routed       15.1    0       8.0     0        0     \-        \-       r16s_stateless_eco
R16s2 stateless    routed       15.1    0       8.0     0        0     9,732     62,745   r16s2_stateless_eco
R17   decode fix   routed       11.1    0       7.1     0        0     9,707     62,432   r17_signoff
R17s  stateless    routed       6.5     0       7.0     0        0     9,714     62,509   r17s_stateless_eco
R18   spares       routed       9.5     0       8.1     0        0     9,874     63,831   r18_spares
R18s  stateless    routed       8.8     0       7.3     0        0     9,881     63,908   r18s_stateless_eco
R19   mended RTL   routed       10.1    0       6.9     0        0     9,933     64,169   r19_mended_rtl
R20   gate stage   routed       8.8     0       8.0     0        0     9,931     64,187   r20_gate_stage
R20s  stateless    routed       9.5     0       7.9     0        0     9,938     64,271   r20s_stateless_eco
===== ============ ============ ======= ======= ======= ======== ===== ========= ======== ======================

R01 is the netlist as synthesized. The hold figures up to R05 are with ideal
clocks and say little before the clock tree. From R06 on, setup is at SS and
hold at FF, with propagated clocks. R07's DRC figure is the detailed router's
own count when the work stopped, not a sign-off result. The figures of R08 and
R09 are the sign-off command's on extracted parasitics, and their DRC figure
is the one routing short that the command reports (the DRC deck itself
passed). R09 and R11 were signed off as routed, without their ECO stage, and
R11's DRC figure is the sign-off's. R10, R12, R13 and R15 stopped at global
route. R11e is the ECO stage on R11, with the stage's own figures on its own
extraction. R14's figures are the sign-off command's on its final database,
after the ECO and threshold-swap stages, and its hold figure is the shift
mode's (func: +7.4 ps). R16's figures are the sign-off command's on its final
database, which passed sign-off in both modes (its hold figure holds in both).
R16s is the stateless revision edited into R16, with the route stage's own
figures; its sign-off fails equivalence on register names. R16s2 is the same
edit with the patched RTL's register names, and its figures are the sign-off
command's, which passed in both modes. R17 is the base rebuilt from an empty
build folder with the decode counter fix in the bit parser (R16's flow), and
its figures are the sign-off command's, which passed in both modes. R17s is
the stateless revision's edit of R17 (81 cells added, 4 removed), routed clean
by the local reroute after the route stage's 2 markers; its figures are the
sign-off command's, which passed in both modes with the release bars. R18 is
the base rebuilt with spare cells and its ECO stage rerouted with wires kept;
its figures are the sign-off command's in both modes, with the 1,386 spare
cells counted in area and cells (global route: setup +11.8 ps, hold -23.3 ps).
R18s is the same stateless edit on R18, routed clean in one start by the
route stage with wires kept; its figures are the sign-off command's in both
modes. R19 is the base of the RTL with the three port mends, from an empty
build folder with R18's flow; its figures are the sign-off command's in
``func``, and its ``shift`` mode fails on the reset ports' paths through the
new port gates (-3,237.9 ps), so it is not signed off. R20 is the base of
the RTL whose port gates read the synchronizers' second stages, from an empty
build folder with R19's flow and a slew swap added to the threshold swap
stage; its figures are the sign-off command's in both modes. R20s is the
stateless edit on R20, with a buffer at the driver of each base net whose
new loads lie over 20 um away, routed clean in one start by the route stage
with wires kept; its figures are the sign-off command's in both modes. R04
is an experiment that was not kept.
