# demod final database, DEF for the GDS, netlist and constraints

set ::clock_tree_built 1
# DEMOD_FINAL_FROM names another stage to finish from, such as 5_2_route when
# the ECO stage is left out.
set stage_input 5_5_eco
if {[info exists ::env(DEMOD_FINAL_FROM)]} {
  set stage_input $::env(DEMOD_FINAL_FROM)
}
source flow/scripts/load.tcl
source flow/scripts/spares.tcl

set block [ord::get_db_block]
global_connect
check_supplies $block
check_placement -verbose
check_timing_setup
check_spare_cells $block

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $build/6_final.v
write_sdc -no_timestamp $build/6_final.sdc
