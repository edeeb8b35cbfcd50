# ============================================================================
# spares_picture.tcl : placement picture with the spare groups marked
# ============================================================================

read_db $::env(FLOW_PICTURE_DB)

# The viewer in an offscreen session has no window to fit to, so the area
# is given.
set box [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
               [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
select -type Inst -name spare_* -highlight 0
save_image -area $area -width 1400 $::env(FLOW_PICTURE)
exit
