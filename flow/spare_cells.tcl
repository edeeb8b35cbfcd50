# ============================================================================
# spare_cells.tcl : the spare group's mix, names and idle test
# ============================================================================

# A change that puts a spare to use renames it, so that every cell named
# spare_ stays idle: every input on its group's tie-low net, no load.

# Mix of a group: kind, master, count. The clock gate goes into every second
# group (see spare_group_mix).
set ::spare_mix {
  inv   INVx2_ASAP7_75t_L    2
  buf   BUFx4_ASAP7_75t_L    1
  nand2 NAND2x1_ASAP7_75t_L  2
  nor2  NOR2x1_ASAP7_75t_L   2
  and2  AND2x2_ASAP7_75t_L   1
  or2   OR2x2_ASAP7_75t_L    1
  aoi22 AOI22x1_ASAP7_75t_L  1
  oai22 OAI22x1_ASAP7_75t_L  1
  xor2  XOR2x1_ASAP7_75t_L   1
  hold  HB4xp67_ASAP7_75t_L  2
  flop  SDFHx1_ASAP7_75t_L   1
}
set ::spare_gate_master  ICGx2_ASAP7_75t_SL
set ::spare_tie_master   TIELOx1_ASAP7_75t_L

# Kind, master and count of group number index
proc spare_group_mix {index} {
  set mix $::spare_mix
  if {$index % 2 == 0} {
    lappend mix icg $::spare_gate_master 1
  }
  return $mix
}

proc is_spare {inst} {
  string match spare_* [$inst getName]
}

proc spare_group {inst} {
  if {![regexp {^spare_(g\d+)_} [$inst getName] -> group]} {
    return ""
  }
  return $group
}

proc spare_tie_net_name {group} {
  return "spare_${group}_lo"
}

# Faults of the spares in the block: an input off the group's tie-low net, a
# load on a spare's output, a tie net with a foreign driver or load, a name
# without a group. An empty list means every spare is idle.
proc spare_faults {block} {
  set faults {}
  set groups {}
  foreach inst [$block getInsts] {
    if {![is_spare $inst]} continue
    set name  [$inst getName]
    set group [spare_group $inst]
    if {$group eq ""} {
      lappend faults "$name has no group in its name"
      continue
    }
    dict set groups $group 1
    set tie [spare_tie_net_name $group]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set pin [$mterm getName]
      set net [$iterm getNet]
      set io  [$mterm getIoType]
      if {$io eq "INPUT"} {
        if {$net eq "NULL"} {
          lappend faults "$name/$pin is not connected"
        } elseif {[$net getName] ne $tie} {
          lappend faults "$name/$pin is on [$net getName], not on $tie"
        }
      } elseif {$net ne "NULL"} {
        if {[$net getName] eq $tie} {
          if {![string match TIELO* [[$inst getMaster] getName]]} {
            lappend faults "$name/$pin drives the tie net $tie"
          }
          continue
        }
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        if {$loads > 0} {
          lappend faults "$name/$pin drives [$net getName] ($loads loads)"
        }
      }
    }
  }

  # Tie nets: the group's tie cell the one driver, the group's spares the
  # only loads
  foreach group [dict keys $groups] {
    set tie [spare_tie_net_name $group]
    set net [$block findNet $tie]
    if {$net eq "NULL"} {
      lappend faults "$tie not found"
      continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        lappend drivers [$inst getName]
      } elseif {[spare_group $inst] ne $group} {
        lappend faults "$tie has a load outside its group ([$inst getName]/[[$iterm getMTerm] getName])"
      }
    }
    if {$drivers ne [list spare_${group}_tielo]} {
      lappend faults "$tie is driven by {$drivers}, not by spare_${group}_tielo alone"
    }
    if {[llength [$net getBTerms]]} {
      lappend faults "$tie reaches a port"
    }
  }
  return $faults
}

# The idle spares, after a check that stops on any fault
proc idle_spares {block {who spares}} {
  set faults [spare_faults $block]
  if {[llength $faults]} {
    error "$who: [llength $faults] spare faults: [join [lrange $faults 0 9] {; }]"
  }
  return [lmap inst [$block getInsts] {expr {[is_spare $inst] ? $inst : [continue]}}]
}
