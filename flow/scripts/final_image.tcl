# Layout picture of the final routed design, run in openroad -gui

set build [file normalize $::env(DEMOD_BUILD)]
read_db $build/6_final.odb

# Signal routing on Metal2 to Metal5 over the cells; the supply grid, fill
# and the TopMetal layers are hidden so that the routing shows.
gui::set_display_controls "Layers/*" visible false
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::fit

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
  -resolution 2 $build/6_final.png
exit
