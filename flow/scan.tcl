# ============================================================================
# scan.tcl : scan flops and clock gate test enables
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_db $build/floorplan.odb

set block   [ord::get_db_block]
set db      [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------------------
# Flops to their SDFH twins
# ----------------------------------------------------------------------------

# SDFH has QN only, so the chains invert at every stage. The functional QN net
# is kept and later feeds the next flop's SI.
set swapped  {}
set excluded {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match DFF* [$master getName]]} continue
  set twin [scan_twin $inst]
  if {$twin eq ""} {
    lappend excluded "[$inst getName] ([$master getName])"
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $scan_en
  set group [lindex [split [string map {\\ ""} $name] /] 0]
  dict incr swapped [regsub {\[\d+\]} $group {[*]}]
}

# Every flop outside the reset synchronizers must have had a twin.
foreach item $excluded {
  if {![in_reset_synchronizer $item]} {
    error "scan: flop without a scan twin: $item"
  }
}

# ----------------------------------------------------------------------------
# Clock gate test enables
# ----------------------------------------------------------------------------

# Synthesis ties the inferred gates' SE low. Every gate is opened by scan_en
# in shift, so a gate whose SE comes from a tie cell is moved to scan_en.
set gates_moved 0
set gates_kept  0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set se  [$inst findITerm SE]
  set net [$se getNet]
  if {$net eq $scan_en} {
    incr gates_kept
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
    error "scan: [$inst getName] SE is driven by neither scan_en nor a tie cell"
  }
  $se disconnect
  $se connect $scan_en
  incr gates_moved
}

# Tie cells left without a load
set ties_removed 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set net [[$inst getFirstOutput] getNet]
  if {[$net getITermCount] == 1 && [$net getBTermCount] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr ties_removed
  }
}

prepare_design

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set text [format "%-32s %8s\n" "scan flops by unit" "count"]
set total 0
foreach group [lsort [dict keys $swapped]] {
  append text [format "%-32s %8d\n" $group [dict get $swapped $group]]
  incr total [dict get $swapped $group]
}
append text [format "%-32s %8d\n" "total" $total]
append text [format "%-32s %8d\n" "left out (reset synchronizers)" [llength $excluded]]
append text [format "%-32s %8d\n" "clock gates moved to scan_en" $gates_moved]
append text [format "%-32s %8d\n" "clock gates already on scan_en" $gates_kept]
append text [format "%-32s %8d\n" "tie cells removed" $ties_removed]
append text "\nleft out of scan\n"
foreach item $excluded { append text "  $item\n" }
write_report $reports/scan.rpt $text

write_db $build/scan.odb
