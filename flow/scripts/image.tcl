# Layout picture of the placed design, run in openroad -gui

set build [file normalize $::env(DEMOD_BUILD)]
read_db $build/3_place.odb

# Cells, macros and regions only, since the grid would hide them
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::fit

# The offscreen window does not follow the die, so the die is named as the area.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
  -resolution 2 $build/3_place.png
exit
