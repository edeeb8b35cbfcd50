# ============================================================================
# ports.tcl : buffers between the ports and the logic
# ============================================================================

# Every switching port must meet a buffer or an inverter. A port that drives
# or is driven by other logic gets a buffer at its pin, and keeps its net.
# The clock ports are left to the tree, and ports with no cell on their net
# (unread inputs) are skipped.

proc port_buffer_cell {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc add_port_buffer {bterm master} {
  set block [ord::get_db_block]
  set net   [$bterm getNet]
  # A bus bit's brackets in a top-level instance name read as an index in
  # the netlist and the SPEF, which lost these buffers to the sign-off's
  # power and parasitics checks, so they become underscores.
  set port  [string map {[ _ ] ""} [$bterm getName]]
  set name  "port_buffer_$port"
  for {set copy 1} {[$block findInst $name] ne "NULL"} {incr copy} {
    set name "port_buffer${copy}_$port"
  }
  set inst  [odb::dbInst_create $block $master $name]
  set inner [odb::dbNet_create $block "${name}_net"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $inner
  } else {
    [$inst findITerm A] connect $inner
    [$inst findITerm Y] connect $net
  }
  set box [$bterm getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

proc buffer_bare_ports {} {
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach port [get_property $clock sources] { lappend clock_ports [get_name $port] }
  }
  set buffered {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] in $clock_ports || [$net getITermCount] == 0} continue
    set bare 0
    if {[$bterm getIoType] eq "INPUT"} {
      foreach iterm [$net getITerms] {
        if {![port_buffer_cell [$iterm getInst]]} { set bare 1 }
      }
    } else {
      set driver [$net getFirstOutput]
      set bare [expr {$driver ne "NULL" && ![port_buffer_cell [$driver getInst]]}]
    }
    if {$bare} {
      add_port_buffer $bterm $master
      lappend buffered [$bterm getName]
    }
  }
  return $buffered
}
