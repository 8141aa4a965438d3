# demod clock tree: tree, SRAM clock pins, propagated constraints, timing and hold repair

set stage_input 3_place
source flow/scripts/load.tcl
source flow/scripts/region.tcl
source flow/scripts/repair.tcl
source flow/scripts/spares.tcl
source flow/scripts/gate_split.tcl
source flow/scripts/clock_balance.tcl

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

# Clock gates at their sinks
# A gate whose sinks span a lane or the tracker drove them through a tree of
# its own, and the register tree was padded to match its delay (runs, *Clock
# network of run 26, before the planned tree*). Each gate is copied for every
# group of at most 4 flip-flops within 100 um and stands at the group's
# centre: in run 30 a gate of 4 scattered flip-flops drove 0.19 pF in 0.92 ns.
# sg13g2_slgcp_1's output slew at the typical corner is about 19 ps plus
# 4 ps a femtofarad, so 4 clock pins (11 fF) and 100 um of wire (15 fF)
# stay near 125 ps of sign-off's 150 ps. Run 31's groups of 8 left 1,903
# clock pins at up to 218.5 ps.
set gate_sinks 4
set gate_span 100
split_clock_gates $block $gate_sinks $gate_span
join_region $block
detailed_placement
report_gate_reach $block 60

# Clock tree
# The library's fanout limit of 8 holds on clock nets too, so leaf clusters
# take at most 8 sinks. Only the two port nets are built: a gated net keeps
# its gate as its only driver, with no buffer below it. Buffers stand 500 um
# apart on the trunk, where a segment's wire adds about 45 ps to a stage of
# 120 to 200 ps (specification, *Clock tree*).
clock_tree_synthesis -clk_nets {clk_core clk_cfg} \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -sink_clustering_buffer sg13g2_buf_4 -dont_use_dummy_load \
  -distance_between_buffers 500 -repair_clock_nets

# SRAM clocks on the register tree
# Leaf buffers are those of the clk_core register tree that drive a register
# clock pin. Buffers feeding the clock gates are left out, because that tree
# is balanced for the gates' own delay and runs early. Dummy loads have no
# output net.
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

# Each SRAM clock pin gets a sg13g2_buf_16 of its own, placed beside the
# nearest leaf buffer and fed one level above that leaf, from its
# driver's input net where that net has a free load. The SRAM is then clocked
# one stage ahead of that leaf's registers, and its pin's wire does not load
# a leaf net: on run 6 an SRAM pin on a leaf net gave that leaf's registers a
# clock slew of 362 ps. The read path holds the SRAM's 5.5 ns access at the
# slow corner, and run 14's tree clocked u_llr_ram0 0.49 ns after its read
# register, while the SRAM inputs have ns to spare.
proc feed_net {leaf} {
  set net [[$leaf findITerm A] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [[$inst findITerm A] getNet]
    }
  }
  return $net
}

proc free_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return [expr {8 - $loads}]
}

set count 0
foreach pin $sram_clocks {
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach buffer $leaf_buffers {
    set parent [[$buffer findITerm A] getNet]
    if {[free_loads $parent] < 1 && [free_loads [feed_net $buffer]] < 1} {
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
    error "no clk_core leaf buffer with a free load on its input net for [[$pin getInst] getName]"
  }
  incr count
  # A copy of a sg13g2_buf_4 leaf took 0.37 ns to drive u_llr_ram1's pin in
  # run 31 and left its read into word_data at +0.039 ns.
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  set buffer [odb::dbInst_create $block $master sram_clock_buffer_$count]
  lassign [$best getLocation] bx by
  $buffer setLocation $bx $by
  $buffer setPlacementStatus PLACED
  set feed [feed_net $best]
  if {[free_loads $feed] < 1} {
    set feed [[$best findITerm A] getNet]
  }
  [$buffer findITerm A] connect $feed
  set net [odb::dbNet_create $block sram_clock_net_$count]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  $pin connect $net
  puts [format "  %s/A_CLK on sram_clock_buffer_%d (%s), beside %s, %.1f um away, fed from %s" [[$pin getInst] getName] \
    $count [$master getName] [$best getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}] [$feed getName]]
}

# Clock fanout
# The tree builder can hang more than 8 branches on a small clock's root
# (16 on clkbuf_0_clk_cfg in run 9). Such a net's loads are split by x into
# groups of 8 at most, each behind a copy of its driver at the group's
# centre, so that every branch gains the same stage.
proc split_clock_fanout {block} {
  set count 0
  set units [$block getDbUnitsPerMicron]
  foreach net [$block getNets] {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] <= 8 || ![string match clkbuf_* [[$driver getInst] getName]]} {
      continue
    }
    set placed [lsort -integer -index 0 [lmap iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      list $x $y [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
    }]]
    set groups [expr {([llength $placed] + 7) / 8}]
    set size [expr {([llength $placed] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $placed]} {incr first $size} {
      set group [lrange $placed $first [expr {$first + $size - 1}]]
      set cx [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / double([llength $group]) / $units}]
      set cy [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]) / $units}]
      incr count
      insert_buffer -buffer_cell [[[$driver getInst] getMaster] getName] -net [get_nets [$net getName]] \
        -load_pins [get_pins [lmap load $group {lindex $load 2}]] -location [list $cx $cy] \
        -buffer_name clock_split_buffer_$count -net_name clock_split_net_$count
    }
    puts "[$net getName]: [llength $loads] loads split into $groups groups"
  }
  puts "clock fanout: $count buffers inserted"
}
split_clock_fanout $block

# Root buffer at the clk_core pin
# The tree's root stands at the centre of its sinks, over 1 mm from the pin
# on the south edge. Without a buffer beside the pin the port's driver
# carries that wire (0.51 ns in run 30's tree stage).
set units [$block getDbUnitsPerMicron]
set port [$block findBTerm clk_core]
set box [$port getBBox]
set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
set far 0
set loads {}
foreach iterm [[$port getNet] getITerms] {
  lassign [[$iterm getInst] getLocation] x y
  if {abs($x - $pin_x) + abs($y - $pin_y) > 100 * $units} {
    set far 1
  }
  lappend loads [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}
if {$far} {
  set core [$block getCoreArea]
  set x [expr {min(max($pin_x, [$core xMin]), [$core xMax]) / double($units)}]
  set y [expr {min(max($pin_y, [$core yMin] + 5 * $units), [$core yMax] - 5 * $units) / double($units)}]
  insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets clk_core] -load_pins [get_pins $loads] \
    -location [list $x $y] -buffer_name clock_root_buffer -net_name clock_root_net
  puts [format "clk_core: root buffer at (%.1f, %.1f) um for %d loads" $x $y [llength $loads]]
}

# Registers far from their tree driver, and SRAM pins far from their nets
# (flow/scripts/repair.tcl). The ECO stage mended both on run 10's routed
# database; made here, the tree's timing and hold repair see them.
buffer_far_clock_sinks $block 200
buffer_sram_pins $block 150
global_connect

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

# Delay stages on early clock nets (flow/scripts/clock_balance.tcl)
# The target is the arrival below which 97% of the registers lie after the
# tree. On run 36's placed database (trial b2) five passes took the slow
# corner's register arrivals from 1.720 to 2.365 ns (mean 2.094) to 2.150
# to 2.365 ns (mean 2.206) with 797 delayed nets, and the repair below then
# ended at +0.006 ns of slow setup with 251 hold buffers, against -0.003 ns
# and 472 hold buffers without the stages. The stages are left out unless
# CLOCK_BALANCE is 1 in the environment: run 37, which had them, failed its
# third ECO round (runs, *Run 36 on a new machine, and run 37 with a
# balanced clock tree*), so the release flow builds without them.
if {[info exists ::env(CLOCK_BALANCE)] && $::env(CLOCK_BALANCE) eq "1"} {
  ::clock_balance::balance $block 0.97 0.09e-9 5
  join_region $block
  detailed_placement
  estimate_parasitics -placement
  report_stage "after clock balance"
}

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

# Hold after legalization
# Legalizing the hold buffers moves them and their neighbours, and run 15's
# tree stage ended at -0.020 ns of hold at the fast corner after a repair
# that had met it. A second pass repairs what the move undid.
repair_timing -hold -hold_margin 0.03 -skip_buffer_removal
set hold_buffers [expr {[llength [$block getInsts]] - $before}]
join_region $block
detailed_placement
estimate_parasitics -placement
report_stage "after repair_timing"
report_gate_reach $block 60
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
check_spare_cells $block

write_db $build/4_cts.odb
write_sdc -no_timestamp $build/4_cts.sdc
