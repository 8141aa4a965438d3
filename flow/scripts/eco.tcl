# demod ECO on the routed database: last setup and hold misses on extracted parasitics

set ::clock_tree_built 1
# A round reads ECO_FROM and writes ECO_TO: the first round 5_2_route to
# 5_3_eco, the second 5_3_eco to 5_4_eco, the third 5_4_eco to 5_5_eco.
# ECO_MODE chooses what a round repairs:
#   full        slew, capacitance and fanout, setup, hold (the first round);
#   sizing      setup by resizing, and hold, with no buffer for slew,
#               capacitance or fanout (the second round);
#   electrical  slew and capacitance by a stronger driver, or a buffer where
#               there is none, then setup by resizing and hold, on the
#               extraction of the round before (the third round). Run 31's second round rerouted the
#               nets on SRAM and block pins, and its final database missed
#               sign-off's slew limit on llr_read_data[27] (2.78 ns against
#               2.51 ns) and the capacitance limit on a hold buffer (300.6 fF).
# A round that changes no cell routes nothing again. A round that ends with
# less slow setup or fast hold slack than it began with, on the flow's
# extraction, fails.
set stage_input 5_2_route
set stage_output 5_3_eco
set eco_mode full
if {[info exists ::env(ECO_MODE)]} {
  set eco_mode $::env(ECO_MODE)
}
if {$eco_mode ni {full sizing electrical}} {
  error "ECO_MODE $eco_mode is not full, sizing or electrical"
}
if {[info exists ::env(ECO_FROM)]} {
  set stage_input $::env(ECO_FROM)
  set stage_output $::env(ECO_TO)
}
source flow/scripts/load.tcl
source flow/scripts/region.tcl
source flow/scripts/repair.tcl
source flow/scripts/spares.tcl

set block [ord::get_db_block]
# Layers
source flow/scripts/route_layers.tcl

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

# Repair
# A net is routed again when any of its pins changed: a new, resized or moved
# cell, or a pin swap. Its old wires are destroyed so that the router does not
# join them to pins that have gone.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  lsort $pins
}

set before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set before [$net getName] [net_pins $net]
  }
}
remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
if {$eco_mode eq "full"} {
  buffer_far_clock_sinks $block 200
  buffer_sram_pins $block 150
}

# Parasitics from the routed wires
# They come from a session of their own (extract.tcl), because
# extract_parasitics drops the router's patches from the database in memory.
# Placement estimates are set first and the SPEF is read over them. Nets
# that the repairs below change then get estimates again, where they used to
# get none (EST-0027): run 10's second round timed its new buffers without
# wires and left -1.466 ns at sign-off. Unchanged nets keep their extracted
# values, which a trial on run 10's main route showed. A repair command stops
# with EST-0104 when the database changed after the estimates (here the
# fillers' removal), so the far clock sinks and SRAM pins get their buffers
# first, and the nets that those split keep the extracted values of the whole
# net. The tree stage has already buffered most of them.
estimate_parasitics -placement
read_corner_spef $build/$stage_input.spef
report_stage "routed, extracted"
set start_setup [sta::worst_slack_scene [sta::find_scene slow] max]
set start_hold [sta::worst_slack_scene [sta::find_scene fast] min]

# Loss floors of the round (see the loss rule at the end)
set setup_floor 0.07e-9
set hold_floor 0.055e-9

# A net with a slew or capacitance miss, or over 0.255 pF (85% of the cells'
# 300 fF limit), is left to repair_design all the same: sign-off counts the
# diodes' capacitance, and after run 12's first round, which kept
# fanout27218 out, it read that net at 349 fF.
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set electrical [sta::redirect_string_end]
set violators {}
foreach line [split $electrical "\n"] {
  if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin_name]} {
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin]} {
      lappend violators [get_full_name [get_nets -of_objects $pin]]
    }
  }
}
set diode_nets {}
foreach net [diode_fanout_nets $block 8] {
  set name [string map {\\ {}} [$net getName]]
  sta::redirect_string_begin
  report_net -digits 4 $name
  set report [sta::redirect_string_end]
  if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $report -> low high]} {
    error "no capacitance reported for $name"
  }
  if {$high eq ""} {
    set high $low
  }
  if {$name ni $violators && $high < 0.255} {
    lappend diode_nets $net
  }
}
puts "ECO: [llength $diode_nets] nets over the fanout limit only through antenna diodes, kept from repair_design"
foreach net $diode_nets {
  $net setDoNotTouch 1
}
# The flow's extraction, read with sign-off's corner factors, gave run 12's
# final database sign-off's own slew and capacitance on the worst 20 pins to
# 0.1 ps and 0.1 fF. The margin of 5% covers the placement estimates on the
# nets that this stage changes and routes again.
# Delay cells are barred from the buffers of this repair: on run 26's first
# round repair_design took sg13g2_dlygate4sd3_1 as its cheapest buffer when
# the small buffers were barred, and the chain cost 3.3 ns (runs, *ECO round
# 2's fanout buffers, traced on run 26*). Hold repair may still use them.
# The electrical round runs no repair_design. On run 31's second round,
# repair_design with a margin of 15% added 21 buffers, among them
# sg13g2_buf_1 fanout buffers that were timed on placement estimates, and
# once routed the round had lost 0.463 ns of slow setup on the register
# handshake into u_cfg_regs/xfer_ack and 0.012 ns of fast hold (runs, *Run 32
# and release 1.1*). It gives each violator's driver the next stronger cell
# instead, and buffers only what that cannot mend.
set delay_cells [get_lib_cells */sg13g2_dlygate*]
if {$eco_mode eq "full"} {
  set_dont_use $delay_cells
  repair_design -slew_margin 5 -cap_margin 5
  unset_dont_use $delay_cells
} elseif {$eco_mode eq "electrical"} {
  # Violators are looked for with 4% more capacitance than sign-off's slow
  # factor: run 31's hold buffer read 300.0 fF here and 300.6 fF at
  # sign-off. The repairs below stop with EST-0104 after a cell is replaced,
  # so the estimates and the extraction are read again at sign-off's
  # factors before them.
  set nominal_scale $::rc_scale
  set ::rc_scale [dict replace $nominal_scale slow [expr {1.04 * [dict get $nominal_scale slow]}]]
  estimate_parasitics -placement
  read_corner_spef $build/$stage_input.spef
  lassign [upsize_electrical_violators $DONT_USE_CELLS] upsized unmended
  set ::rc_scale $nominal_scale
  estimate_parasitics -placement
  read_corner_spef $build/$stage_input.spef
}
# On the same parasitics, sign-off's setup and hold slack on the worst 20
# endpoints of run 12 equal this stage's to 0.1 ps. The setup margin of
# 0.1 ns covers the placement estimates on the nets that this stage changes,
# and aims above run 26's +0.067 ns at sign-off (run 31 repaired to 0.05 ns
# and ended at +0.039 ns). Rounds after the first clone no gate, since a
# clone is a new net timed on placement estimates.
set setup_goal 0.1e-9
if {$eco_mode eq "full"} {
  repair_timing -setup -skip_buffer_removal -skip_buffering -setup_margin [expr {1e9 * $setup_goal}]
} else {
  repair_timing -setup -skip_buffer_removal -skip_buffering -skip_gate_cloning -setup_margin [expr {1e9 * $setup_goal}]
}
# Every round mends hold to 0.06 ns, above run 26's +0.054 ns: run 31's
# sizing round mended only true misses and lost 2 ps to +0.057 ns.
# Slew and capacitance buffers go in before hold repair, which then times
# them: run 33's first round buffered u_llr/llr_address[0][3] after its hold
# repair, and the sg13g2_buf_4 took 0.16 ns of fast hold from
# u_llr_ram0/A_ADDR[3], so the round lost hold and failed (runs, *Run 32
# and release 1.1*). Hold buffers can bring nets over a limit in turn (three
# of run 12's seven capacitance misses were on hold buffers in u_llr), so
# the nets over a limit are buffered once more, and hold is mended again.
# A delay cell's net is split by a delay cell, so the second hold pass
# rarely has work. A repair_design pass after hold repair changed no net in
# run 13's first round and stopped its second with RSZ-0074, so these
# passes buffer by script.
foreach net $diode_nets {
  $net setDoNotTouch 0
}
if {$eco_mode eq "full"} {
  buffer_electrical_violators $block sg13g2_buf_4
} elseif {$eco_mode eq "electrical"} {
  buffer_electrical_violators $block sg13g2_buf_4 $unmended
}
# SRAM inputs near the hold floor
# A round that routes at all routes every net on an SRAM pin afresh (see
# below), and the new wire moves the pin's hold: run 37's third round took
# u_llr_ram0/A_ADDR[6] from +0.067 to +0.042 ns. An SRAM input within
# 0.04 ns of the floor gets a sg13g2_buf_1 ahead of it, which costs its setup
# nothing that matters, since the SRAM inputs have ns to spare.
set guard [expr {1e9 * $hold_floor + 0.04}]
set guarded {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
    set slack [get_property [get_pins $pin] slack_min]
    if {[string is double -strict $slack] && $slack < $guard} {
      lappend guarded $pin
    }
  }
}
set count 0
foreach pin $guarded {
  incr count
  insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [get_pins $pin] \
    -buffer_name sram_hold_guard_$count -net_name sram_hold_guard_net_$count
}
puts "ECO: [llength $guarded] SRAM inputs under [format %.3f $guard] ns of fast hold, each behind a sg13g2_buf_1"

# Hold is repaired only while the fast hold is under its floor. Run 37's
# sizing round put one hold buffer on u_llr_ram1/A_DIN[58] at +0.059 ns, and
# the routing around it took u_llr_ram0/A_ADDR[6] to +0.042 ns.
proc hold_under_floor {} {
  expr {[sta::worst_slack_scene [sta::find_scene fast] min] < $::hold_floor}
}
if {[hold_under_floor]} {
  repair_timing -hold -hold_margin 0.06 -skip_buffer_removal
}
if {$eco_mode eq "full"} {
  buffer_sram_delay_cells $block
}
if {$eco_mode ne "sizing"} {
  buffer_electrical_violators $block sg13g2_buf_4
  if {[hold_under_floor]} {
    repair_timing -hold -hold_margin 0.06 -skip_buffer_removal
  }
}
# A bad input for the loss rule below: ECO_TEST_LOSS=1 puts a delay cell in
# front of the worst slow setup endpoint after the repairs, so that the round
# must fail (make eco-loss-test). No flow stage sets it.
if {[info exists ::env(ECO_TEST_LOSS)] && $::env(ECO_TEST_LOSS)} {
  # The worst path over every path group: the first group's path, which
  # the first run of the test took, was a recovery check with 0.76 ns.
  set worst ""
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  set endpoint [get_full_name [get_property $worst endpoint]]
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets -of_objects [get_pins $endpoint]] \
    -load_pins [get_pins $endpoint] -buffer_name eco_test_loss -net_name eco_test_loss_net
  puts "ECO_TEST_LOSS: delay cell in front of $endpoint"
}
join_region $block

# Legalization moves only new and resized cells: every other placed cell is
# locked around it, so that routed neighbours keep their wires.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "ECO: [llength $locked] cells held in place, [expr {[llength [$block getInsts]] - [llength $locked]}] others"
set changed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
    incr changed
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "ECO: $changed nets to route again"

# Nets on SRAM and block pins
# The router stops with DRT-1010 (non-orthogonal wire) when it reads back its
# own wires to the off-grid SRAM and block pins, so those nets are routed
# afresh too, when the round routes at all. A round that changed no net
# routes nothing: run 31's second round changed none and rerouted 990 such
# nets all the same.
set pin_nets 0
if {$changed} {
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
      continue
    }
    set on_pin [expr {[llength [$net getBTerms]] > 0}]
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set on_pin 1
        break
      }
    }
    if {$on_pin} {
      odb::dbWire_destroy [$net getWire]
      incr pin_nets
    }
  }
}
puts "ECO: $pin_nets nets on SRAM and block pins routed afresh"
# Overflow left by the incremental route is reported and left to the
# detailed router, whose markers this stage checks.
global_route -end_incremental -allow_congestion -congestion_report_file $build/${stage_output}_congestion.rpt
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Detailed route of the changed nets
# Antennas, from the ECO's nets and any left by the route stage, in at most
# two rounds, as in that stage. A round that routes nothing copies its input's
# marker report.
if {$changed} {
  detailed_route -output_drc $build/${stage_output}_drc.rpt -verbose 1
} else {
  file copy -force $build/${stage_input}_drc.rpt $build/${stage_output}_drc.rpt
}
set rounds 0
while {[check_antennas] && $rounds < 2} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 5
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $build/${stage_output}_drc.rpt -verbose 1
  incr rounds
}

# Checks
set problems {}
set report [open $build/${stage_output}_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $report]]
close $report
if {$markers} {
  lappend problems "$markers routing violations"
}
if {[check_antennas -report_file $build/${stage_output}_antennas.rpt]} {
  lappend problems "antenna violations remain"
}
check_supplies $block
check_spare_cells $block

# The database is written before the extraction below, which drops the
# router's patches.
if {[llength $problems]} {
  write_db $build/${stage_output}_failed.odb
} else {
  write_db $build/${stage_output}.odb
  write_sdc -no_timestamp $build/${stage_output}.sdc
}

# Timing after the ECO
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $build/${stage_output}.spef
read_corner_spef $build/${stage_output}.spef
report_stage "after the ECO, extracted"
report_checks -path_delay max -scenes slow -group_path_count 10 -format end
report_checks -path_delay min -scenes fast -group_path_count 10 -format end
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout

# A round that loses slack fails
# Slack above a floor counts as that floor, so that a setup fix that takes a
# little from a hold path well above it is no loss. The floors are release
# 1.1's: run 26's +0.067 ns slow setup and +0.054 ns fast hold, rounded up.
# They lie under the margins that the rounds repair to (0.1 and 0.06 ns), so
# that a path that the round's routing moves by a few picoseconds above the
# floor does not fail the round. The round's database and views are renamed to
# *_failed, so that make does not take them for the round's output.
set end_setup [sta::worst_slack_scene [sta::find_scene slow] max]
set end_hold [sta::worst_slack_scene [sta::find_scene fast] min]
puts [format "ECO round %s: slow setup %.3f to %.3f ns, fast hold %.3f to %.3f ns" $stage_output \
  [expr {1e9 * $start_setup}] [expr {1e9 * $end_setup}] [expr {1e9 * $start_hold}] [expr {1e9 * $end_hold}]]
if {min($end_setup, $setup_floor) < min($start_setup, $setup_floor) - 1e-12} {
  lappend problems [format "slow setup fell from %.3f to %.3f ns" [expr {1e9 * $start_setup}] [expr {1e9 * $end_setup}]]
}
if {min($end_hold, $hold_floor) < min($start_hold, $hold_floor) - 1e-12} {
  lappend problems [format "fast hold fell from %.3f to %.3f ns" [expr {1e9 * $start_hold}] [expr {1e9 * $end_hold}]]
}
if {[llength $problems]} {
  foreach suffix {odb sdc spef} {
    if {[file exists $build/${stage_output}.$suffix]} {
      file rename -force $build/${stage_output}.$suffix $build/${stage_output}_failed.$suffix
    }
  }
  error [join $problems "; "]
}
