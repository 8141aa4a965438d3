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

# The SDC's 5% derates stretch the view's delay arcs as those of any cell.
# write_timing_model leaves derates out, so the view's setup and hold arcs
# at the inputs carry none of the block's own variation.

# Clock pins of the block
# Inside the block every budget counts from the clock at the reference
# register, taken late on setup paths and early on hold paths. A chip tree
# that balances the block brings its clock pin that much earlier, so the pin
# gets that arrival, negated, as its latency.
set flat [open $views/readback/flat_$corner.txt]
set reference {}
set flat_slack {}
set signoff_slack {}
set flat_header [gets $flat]
while {[gets $flat line] >= 0} {
  if {[lindex $line 0] eq "reference"} {
    lassign $line - clock pin early late
    set arrival [expr {$side eq "max" ? $late : $early}]
    dict set reference $clock [list $pin $arrival]
    set_clock_latency [expr {-$arrival}] [get_pins u_demod/$clock]
  } elseif {[lindex $line 0] eq "port"} {
    lassign $line - port direction slack
    dict set flat_slack $port [list $direction $slack]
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
dict for {clock entry} $reference {
  lassign $entry pin arrival
  puts $report [format "clock pin u_demod/%s at -%.4f ns, the %s arrival at %s" $clock $arrival \
    [expr {$side eq "max" ? "late" : "early"}] $pin]
}

# The flat session must give sign-off's own figure wherever sign-off lists
# the port, or it is no reference.
set failures 0
set apart 0
dict for {port slack} $signoff_slack {
  set apart [expr {max($apart, abs($slack - [lindex [dict get $flat_slack $port] 1]))}]
}
set same [expr {[dict size $signoff_slack] > 0 && $apart <= 0.0005}]
if {!$same} {
  incr failures
}
puts $report [format "%s flat reference against sign-off's lines: %d ports listed, largest difference %.4f ns" \
  [expr {$same ? "ok" : "FAIL"}] [dict size $signoff_slack] $apart]

# Each port's slack at the top must be the flat one within 20 ps, which
# leaves room for the interpolation of the view's tables.
set tolerance 0.020
set interfaces {s_sym symbol s_own "own symbol" m_llr LLR cfg "register port"}
set spread {}
puts $report ""
puts $report [format "%-18s %-6s %9s %9s %9s %9s  %s" port dir "view ns" "flat ns" "diff ns" "sign-off" "within $tolerance"]
set worst 0
dict for {port entry} $flat_slack {
  lassign $entry direction slack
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
