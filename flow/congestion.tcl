# ============================================================================
# congestion.tcl : picture of the global router's congestion map
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_db $::env(FLOW_PICTURE_DB)

# The router's grid is not kept in the database, so the global route is
# run again with the adjustments of global_route.tcl.
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M4-M7 0.05
global_route -congestion_iterations 100

# Map over the cells, wires hidden. The area is given, because the viewer
# in an offscreen session has no window size to fit to.
set die [ord::get_db_block]
set box [$die getDieArea]
set area [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
               [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -area $area -width 1200 $::env(FLOW_PICTURE)
exit
