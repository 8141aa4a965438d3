# demod clock tree: tree, SRAM clock pins, propagated constraints, timing and hold repair

set stage_input 3_place
source flow/scripts/load.tcl
source flow/scripts/region.tcl
source flow/scripts/repair.tcl

set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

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

# SRAM clock pins
# The tree builder gives macros a tree of their own, balanced apart from the
# registers. The SRAM clock pins are taken off clk_core here and hung on the
# register tree once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm A_CLK]
  set net [$pin getNet]
  if {$net eq "NULL" || [$net getName] ne "clk_core"} {
    error "[$inst getName]/A_CLK is not on clk_core"
  }
  $pin disconnect
  lappend sram_clocks $pin
}
puts "disconnected [llength $sram_clocks] SRAM clock pins"

# Clock tree
# The library's fanout limit of 8 holds on clock nets too, so leaf clusters
# take at most 8 sinks.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 -distance_between_buffers 100 -repair_clock_nets

# SRAM clocks on the register tree
# Each SRAM takes the nearest leaf buffer of the clk_core register tree that
# has a free load, so it is clocked with its neighbouring registers. Buffers
# feeding the clock gates are left out, because that tree is balanced for the
# gates' own delay and runs early. Dummy loads have no output net.
set leaf_buffers {}
set nets [list [$block findNet clk_core]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL"} {
      continue
    }
    lappend nets $output
    foreach load [$output getITerms] {
      set master [[$load getInst] getMaster]
      if {[[$load getMTerm] getName] eq "CLK" && [$master getType] eq "CORE" && ![string match sg13g2_slgcp_* [$master getName]]} {
        lappend leaf_buffers $inst
        break
      }
    }
  }
}
puts "clk_core register tree: [llength $leaf_buffers] leaf buffers"

foreach pin $sram_clocks {
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach buffer $leaf_buffers {
    set net [[$buffer findITerm X] getNet]
    if {[llength [$net getITerms]] > 8} {
      continue
    }
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no clk_core buffer with a free load for [[$pin getInst] getName]"
  }
  $pin connect [[$best findITerm X] getNet]
  puts [format "  %s/A_CLK on %s, %.1f um away" [[$pin getInst] getName] [$best getName] \
    [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}

join_region $block
detailed_placement
estimate_parasitics -placement

# Constraints with the built tree
# at_mean_arrival gives the port delays a -reference_pin only once
# ::clock_tree_built is set, so the SDC is read again here.
set ::clock_tree_built 1
foreach sdc $sdc_files {
  read_sdc $sdc
}
estimate_parasitics -placement
report_stage "after clock tree"
report_clock_skew -setup
report_clock_skew -hold

# Timing repair
# Setup is repaired by sizing, pin swaps and cloning only. Rebuffering in
# this stage strung 13 single-load buffers (1.3 ns) on a generator multiplier
# path in one run, so the chains left from placement are taken out first.
repair_design
remove_rebuffer_chains $block
join_region $block
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_buffer_removal -skip_buffering
set before [llength [$block getInsts]]
repair_timing -hold -hold_margin 0.03 -skip_buffer_removal
set hold_buffers [expr {[llength [$block getInsts]] - $before}]

buffer_sram_delay_cells $block
join_region $block
detailed_placement
optimize_mirroring
estimate_parasitics -placement
report_stage "after repair_timing"
puts "hold buffers inserted: $hold_buffers"

# Clock figures
# report_clock_skew also counts the clock gates' own pins, so the spread of
# the registers' arrivals is given as well.
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  foreach corner {slow fast} {
    set times [lmap corners [dict values $pins] {expr {1e9 * [dict get $corners $corner]}}]
    puts [format "%s %s: register clock arrival %.3f to %.3f ns, mean %.3f ns" $clock $corner \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  }
}

# Checks
# A failing stage still writes its database, under another name, for the
# paths to be read.
report_check_types -max_slew -max_capacitance -max_fanout
set problems {}
foreach {kind count} [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
                           fanout [sta::max_fanout_violation_count]] {
  if {$count} {
    lappend problems "$count max $kind violations"
  }
}
foreach corner {slow fast} {
  if {[sta::worst_slack_scene [sta::find_scene $corner] min] < 0} {
    lappend problems "hold fails at the $corner corner"
  }
}
if {[llength $problems]} {
  write_db $build/4_cts_failed.odb
  error [join $problems "; "]
}
check_placement -verbose
check_macros $block
check_timing_setup

write_db $build/4_cts.odb
write_sdc -no_timestamp $build/4_cts.sdc
