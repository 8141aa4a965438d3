# Routing-congestion map of the global route, run in openroad -gui

set build [file normalize $::env(DEMOD_BUILD)]
read_db $build/5_1_grt.odb

# The heat map takes its data from the router, not from guides, so the
# design is routed again here with the settings of the route stage.
source flow/scripts/route_layers.tcl
global_route -allow_congestion

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
gui::fit

# The offscreen window does not follow the die, so the die is named as the area.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
  -resolution 2 $build/5_1_grt_congestion.png
exit
