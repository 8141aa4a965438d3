# demod ECO on the routed database: last setup and hold misses on extracted parasitics

set ::clock_tree_built 1
set stage_input 5_2_route
source flow/scripts/load.tcl
source flow/scripts/region.tcl
source flow/scripts/repair.tcl

set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

proc report_stage {title} {
  puts "\n$title"
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "  %s: setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns, TNS %.2f ns" $corner \
      [expr {1e9 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e9 * [sta::worst_slack_scene $scene min]}] \
      [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
  report_design_area
}

# Parasitics from the routed wires
# OpenRCX writes one set of parasitics, which both corners read here. The
# sign-off extraction uses maximum RC at the slow corner and minimum at the
# fast one, so its figures differ by a few picoseconds.
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $build/5_3_eco_before.spef
read_spef -corner slow $build/5_3_eco_before.spef
read_spef -corner fast $build/5_3_eco_before.spef
report_stage "routed, extracted"

# Repair
# Only cells that the repair adds or resizes move. Their nets and every net
# whose pins moved are routed again by the incremental router.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -skip_buffer_removal -skip_buffering -setup_margin 0.02
repair_timing -hold -hold_margin 0.03 -skip_buffer_removal
buffer_sram_delay_cells $block
join_region $block
detailed_placement
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
puts "ECO: $changed cells added, resized or moved"
global_route -end_incremental
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Detailed route of the changed nets
detailed_route -output_drc $build/5_3_eco_drc.rpt -verbose 1
if {[check_antennas]} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 5
  detailed_placement
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $build/5_3_eco_drc.rpt -verbose 1
}

# Timing after the ECO
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $build/5_3_eco.spef
read_spef -corner slow $build/5_3_eco.spef
read_spef -corner fast $build/5_3_eco.spef
report_stage "after the ECO, extracted"
report_checks -path_delay max -scenes slow -group_path_count 10 -format end
report_checks -path_delay min -scenes fast -group_path_count 10 -format end
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout

# Checks
set problems {}
set report [open $build/5_3_eco_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $report]]
close $report
if {$markers} {
  lappend problems "$markers routing violations"
}
if {[check_antennas -report_file $build/5_3_eco_antennas.rpt]} {
  lappend problems "antenna violations remain"
}
check_supplies $block
if {[llength $problems]} {
  write_db $build/5_3_eco_failed.odb
  error [join $problems "; "]
}

write_db $build/5_3_eco.odb
write_sdc -no_timestamp $build/5_3_eco.sdc
