# demod detailed route

set ::clock_tree_built 1
# ROUTE_RESUME=1 goes on from the saved main route (5_2_route_main.odb) to
# the marker and antenna rounds, when a stop ended the stage after it.
set resume [expr {[info exists ::env(ROUTE_RESUME)] && $::env(ROUTE_RESUME)}]
set stage_input [expr {$resume ? "5_2_route_main" : "5_1_grt"}]
source flow/scripts/load.tcl
read_guides $build/5_1_grt.guide

# Fill
# Only plain fill cells: the kit's decap cells break rule M1.b. Placed ahead
# of routing they need no wires and stay clean.
if {!$resume} {
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
}
check_placement -verbose

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set route_arguments [list -output_drc $build/5_2_route_drc.rpt -output_maze $build/5_2_route_maze.log \
  -drc_report_iter_step 5 -verbose 1]
# The router stops at iteration 40. Run 12's route held two Metal2 spacing
# markers between a u_rf net and a row clock net from iteration 20 to 25,
# about a minute an iteration, so later iterations were spent on them alone.
# The main route's marker report is saved beside its database, and a resumed
# stage starts from that copy.
if {$resume} {
  file copy -force $build/5_2_route_main_drc.rpt $build/5_2_route_drc.rpt
} else {
  detailed_route {*}$route_arguments -droute_end_iter 40
  write_db $build/5_2_route_main.odb
  file copy -force $build/5_2_route_drc.rpt $build/5_2_route_main_drc.rpt
}

# Markers left by the main route
# The nets named in each marker lose their wires and are routed again from a
# fresh incremental global route, in at most two rounds.
proc marker_nets {report_file} {
  set block [ord::get_db_block]
  set report [open $report_file]
  set text [read $report]
  close $report
  set nets {}
  foreach line [split $text "\n"] {
    if {![regexp {^\s*srcs:} $line]} {
      continue
    }
    foreach token [lrange [split [string trim $line]] 1 end] {
      if {[string match net:* $token]} {
        set net [$block findNet [string range $token 4 end]]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [lsearch -exact $nets $net] < 0} {
          lappend nets $net
        }
      }
    }
  }
  return $nets
}
set marker_rounds 0
while {$marker_rounds < 2} {
  set nets [marker_nets $build/5_2_route_drc.rpt]
  if {![llength $nets]} {
    break
  }
  puts "route: [llength $nets] nets in markers routed again: [lmap net $nets {$net getName}]"
  global_route -start_incremental
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion
  detailed_route {*}$route_arguments
  incr marker_rounds
}

# Antennas
# Each repair places diodes and routes their nets again, so at most two
# rounds are made here. No legalization follows the repair, because it can
# move routed cells away from their wires. Run 6 ended with 11 opens at
# diodes and two shorts after rounds that legalized, and in run 8 the router
# stopped on such a round with DRT-0206 (a broken net in u_rf). The database
# of the main route is saved first, so that such a stop loses no routing.
set rounds 0
while {[check_antennas] && $rounds < 2} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 5
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route {*}$route_arguments
  incr rounds
}

# Checks
# The marker file holds one "violation type" line for each marker left.
set problems {}
set report [open $build/5_2_route_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $report]]
close $report
if {$markers} {
  lappend problems "$markers routing violations"
}
# Antenna violations left after the two rounds are reported and passed on:
# the ECO stage repairs them again and fails on any that remain. Run 10 left
# one net (Metal2 ratio 205 against 200) after its second round.
if {[check_antennas -report_file $build/5_2_route_antennas.rpt]} {
  puts "antenna violations remain after $rounds rounds, for the ECO stage"
}
if {[llength $problems]} {
  write_db $build/5_2_route_failed.odb
  error [join $problems "; "]
}

write_db $build/5_2_route.odb
write_sdc -no_timestamp $build/5_2_route.sdc
