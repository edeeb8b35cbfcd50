# ============================================================================
# picture.tcl : layout picture of one stage's database
# ============================================================================

read_db $::env(FLOW_PICTURE_DB)

# The viewer writes no image without an area and size here (GUI-0078).
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
               [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# Supply nets hidden, so the cells show
save_image -area $area -width 1200 -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(FLOW_PICTURE)
