# demod hand-off Liberty of one corner read back at a chip-level top, against the block's flat port slacks

set build $::env(DEMOD_BUILD)
set corner $::env(VIEW_CORNER)
set views $build/views
source $build/views.tcl

# One corner
if {$corner eq "slow"} {
  set libraries $SLOW_LIB_FILES
  set side max
} elseif {$corner eq "fast"} {
  set libraries $FAST_LIB_FILES
  set side min
} else {
  error "unknown corner $corner"
}
foreach lib $libraries {
  read_liberty $lib
}
read_liberty $views/demod_$corner.lib

# The block as a macro
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $views/demod.lef
read_verilog tests/cases/readback/demod_top.v
link_design demod_top

# The project's functional constraints
# With no register at the top, at_mean_arrival counts each budget from the
# clock edge at the top port.
set ::env(SIGNOFF_MODE) func
read_sdc flow/constraints/demod_func.sdc
read_sdc flow/constraints/demod_scan.sdc
set_propagated_clock [all_clocks]

set_operating_conditions -analysis_type on_chip_variation

# The SDC's 5% derates stretch the view's delay arcs at the top as those of
# any cell. Its setup and hold arcs carry the block's own derates already
# (view_margins.tcl); the SDC sets no check derate that could count them twice.

# Clock pins of the block
# Inside the block every budget counts from the clock at the reference
# register, taken late on setup paths and early on hold paths. A chip tree
# that balances the block brings its clock pin that much earlier, so the pin
# gets that arrival, negated, as its latency. The flat arrival runs from the
# SDC's driving cell on the clock port, and the view's arcs from an ideal edge
# at its clock pin: the driving cell's share of the arrival (flat less ideal,
# early or late as the path takes the pin) is given back.
proc references {file} {
  set found {}
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[lindex $line 0] eq "reference"} {
      lassign $line - clock pin early late
      dict set found $clock [list $pin $early $late]
    }
  }
  close $handle
  return $found
}
set reference [references $views/readback/flat_$corner.txt]
set ideal [references $views/readback/flat_${corner}_ideal.txt]
if {[dict size $reference] != 2 || [lsort [dict keys $reference]] ne [lsort [dict keys $ideal]]} {
  error "the flat and ideal-edge references name different clocks"
}
set latencies {}
dict for {clock entry} $reference {
  lassign $entry pin early late
  lassign [dict get $ideal $clock] ideal_pin ideal_early ideal_late
  if {$ideal_pin ne $pin} {
    error "the ideal-edge reference of $clock is $ideal_pin, not $pin"
  }
  set arrival [expr {$side eq "max" ? $late : $early}]
  set pin_late [expr {-($arrival - ($late - $ideal_late))}]
  set pin_early [expr {-($arrival - ($early - $ideal_early))}]
  set_clock_latency -max $pin_late [get_pins u_demod/$clock]
  set_clock_latency -min $pin_early [get_pins u_demod/$clock]
  dict set latencies $clock [list $pin $arrival $pin_early $pin_late]
}
set flat [open $views/readback/flat_$corner.txt]
set flat_slack {}
set signoff_slack {}
set flat_header [gets $flat]
while {[gets $flat line] >= 0} {
  if {[lindex $line 0] eq "port"} {
    lassign $line - port direction slack owner
    dict set flat_slack $port [list $direction $slack $owner]
  } elseif {[lindex $line 0] eq "signoff"} {
    lassign $line - port slack
    dict set signoff_slack $port $slack
  }
}
close $flat

# Port slacks at the top against the flat ones
set report [open $views/readback/lib_$corner.rpt w]
puts $report "Liberty readback, $corner corner, $side paths: [file tail $build]/views/demod_$corner.lib at the top demod_top"
puts $report "flat reference: [string trimleft $flat_header {# }]"
dict for {clock entry} $latencies {
  lassign $entry pin arrival pin_early pin_late
  puts $report [format "clock pin u_demod/%s at %.4f ns early and %.4f ns late, from the %s arrival %.4f ns at %s" \
    $clock $pin_early $pin_late [expr {$side eq "max" ? "late" : "early"}] $arrival $pin]
}

# The flat session must give sign-off's own figure wherever sign-off lists
# the port, or it is no reference. Sign-off lists the worst path of each
# endpoint: an output's figure is its own, and so is an input's where its worst
# path is also its endpoint's worst ("own"). Elsewhere ("shared") sign-off can
# list the port only with a path of more slack.
set failures 0
set apart 0
set above 0
set mismatched {}
dict for {port slack} $signoff_slack {
  lassign [dict get $flat_slack $port] direction flat_value owner
  if {$direction eq "output" || $owner eq "own"} {
    set apart [expr {max($apart, abs($slack - $flat_value))}]
    if {abs($slack - $flat_value) > 0.0005} {
      lappend mismatched $port
    }
  } elseif {$owner eq "shared"} {
    set above [expr {max($above, $flat_value - $slack)}]
    if {$flat_value > $slack + 0.0005} {
      lappend mismatched $port
    }
  } else {
    lappend mismatched $port
  }
}
set same [expr {[dict size $signoff_slack] > 0 && ![llength $mismatched]}]
if {!$same} {
  incr failures
}
puts $report [format "%s flat reference against sign-off's lines: %d ports listed, largest difference %.4f ns where the path is the endpoint's worst, flat at most %+.4f ns above sign-off where it is not%s" \
  [expr {$same ? "ok" : "FAIL"}] [dict size $signoff_slack] $apart $above \
  [expr {[llength $mismatched] ? ": [join $mismatched { }]" : ""}]]

# Each port's slack at the top must be the flat one within 20 ps, which
# leaves room for the interpolation of the view's tables.
set tolerance 0.020
set interfaces {s_sym symbol s_own "own symbol" m_llr LLR cfg "register port"}
set spread {}
puts $report ""
puts $report [format "%-18s %-6s %9s %9s %9s %9s  %s" port dir "view ns" "flat ns" "diff ns" "sign-off" "within $tolerance"]
set worst 0
dict for {port entry} $flat_slack {
  lassign $entry direction slack owner
  if {$direction eq "input"} {
    set paths [find_timing_paths -from [get_ports $port] -path_delay $side -sort_by_slack]
  } else {
    set paths [find_timing_paths -to [get_ports $port] -path_delay $side -sort_by_slack]
  }
  if {![llength $paths]} {
    puts $report [format "%-18s %-6s %9s %9.4f %9s %9s  FAIL" $port $direction "none" $slack "" ""]
    incr failures
    continue
  }
  set view_slack [expr {[[lindex $paths 0] slack] * 1e9}]
  set difference [expr {$view_slack - $slack}]
  set ok [expr {abs($difference) <= $tolerance}]
  if {!$ok} {
    incr failures
  }
  if {abs($difference) > abs($worst)} {
    set worst $difference
  }
  regexp {^(s_sym|s_own|m_llr|cfg)_} $port -> prefix
  set group [dict get $interfaces $prefix]
  set listed [expr {[dict exists $signoff_slack $port] ? [format %.4f [dict get $signoff_slack $port]] : "-"}]
  puts $report [format "%-18s %-6s %9.4f %9.4f %+9.4f %9s  %s" $port $direction $view_slack $slack $difference $listed \
    [expr {$ok ? "ok" : "FAIL"}]]
  dict lappend spread "$group ${direction}s" $difference
}

# Differences by interface
puts $report ""
puts $report [format "%-24s %6s %10s %10s" interface ports "least ns" "most ns"]
dict for {group differences} $spread {
  puts $report [format "%-24s %6d %+10.4f %+10.4f" $group [llength $differences] \
    [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences]]
}
puts $report ""
set verdict [expr {$failures ? "FAIL" : "PASS"}]
set summary [format "LIBERTY READBACK %s: %d ports, %d failed items, largest difference %+.4f ns (%.3f allowed)" \
  $verdict [dict size $flat_slack] $failures $worst $tolerance]
puts $report $summary
close $report
puts $summary
if {$failures} {
  exit 1
}
