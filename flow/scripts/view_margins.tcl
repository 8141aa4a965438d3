# demod hand-off Liberty of one corner: input setup and hold arcs with the block's on-chip variation
#
# write_timing_model sets the SDC's timing derates aside while it measures
# (OpenSTA's MakeTimingModel moves the derating factors out of the SDC), so
# every arc of the model it writes is nominal. Delay arcs take the chip's own
# derates at the top as any cell's do. A setup or hold arc cannot: its value is
# data delay minus clock latency plus the register's margin, and the 5% late
# and early derates of the block's SDC act on the two terms in opposite
# directions. With the nominal values, the Liberty readback of run 25 read the
# input ports up to 0.13 ns better than the flat timing at the fast corner.
#
# This session recomputes each input arc as write_timing_model does (an input
# delay of 0 on the port, the worst margin over the registers that it reaches)
# first with the derates set to 1.0, which must give the model's own values
# within 2 ps, or the session stops; then with the SDC's derates; then with
# its derates and its driving cell on the inputs, less that cell's own delay.
# The last values replace the model's in demod_CORNER.lib.

set ::clock_tree_built 1
set build $::env(DEMOD_BUILD)
set corner $::env(VIEW_CORNER)
set views $build/views
source $build/views.tcl
set model [expr {[info exists ::env(VIEW_MODEL)] ? $::env(VIEW_MODEL) : "$views/demod_${corner}_model.lib"}]
set output [expr {[info exists ::env(VIEW_OUTPUT)] ? $::env(VIEW_OUTPUT) : "$views/demod_$corner.lib"}]
set summary_file [expr {[info exists ::env(VIEW_REPORT)] ? $::env(VIEW_REPORT) : "$views/demod_${corner}_margins.rpt"}]

# One corner
if {$corner eq "slow"} {
  set libraries $SLOW_LIB_FILES
} elseif {$corner eq "fast"} {
  set libraries $FAST_LIB_FILES
} else {
  error "unknown corner $corner"
}
foreach lib $libraries {
  read_liberty $lib
}
read_db $build/6_final.odb
read_spef $views/demod_$corner.spef

# The model's input arcs, {pin {clock {setup|hold {rise value fall value}}}},
# and where each value stands in the text: {pin clock check edge} {first last}
set handle [open $model]
set text [read $handle]
close $handle
set arcs {}
set places {}
set count 0
# Tcl takes a pattern's greediness from its first quantifier, so each pattern
# with a .*? starts with a lazy one.
set pin_pattern {\n    pin\("([^"]+?)"\) \{\n      direction : input;.*?\n    \}}
set arc_pattern {\n      timing\(\) \{\s*?related_pin : "(\w+?)";\s*?timing_type : (setup|hold)_rising;.*?\n      \}}
set value_pattern {(rise|fall)_constraint\(scalar\) \{\s*values\("([-0-9.]+)"\);}
foreach {block name} [regexp -all -indices -inline $pin_pattern $text] {
  set pin [string range $text {*}$name]
  foreach {group clock type} [regexp -all -indices -start [lindex $block 0] -inline $arc_pattern $text] {
    if {[lindex $group 1] > [lindex $block 1]} {
      break
    }
    set clock [string range $text {*}$clock]
    set type [string range $text {*}$type]
    set edges {}
    foreach {- edge value} [regexp -all -indices -start [lindex $group 0] -inline $value_pattern $text] {
      if {[lindex $value 1] > [lindex $group 1]} {
        break
      }
      set edge [string range $text {*}$edge]
      dict set edges $edge [string range $text {*}$value]
      dict set places [list $pin $clock $type $edge] $value
    }
    if {![dict size $edges]} {
      error "arc $pin $clock $type in [file tail $model] has no scalar constraint"
    }
    dict set arcs $pin $clock $type $edges
    incr count
  }
}
set expected [regexp -all {timing_type : (setup|hold)_rising;} $text]
if {$count == 0 || $count != $expected} {
  error "read $count of the $expected setup and hold arcs in [file tail $model]"
}

# The functional constraints without their port delays
# Port delays are replaced below by an input delay of 0 on each pin, as
# write_timing_model measures. Everything else stays: clocks, uncertainty,
# derates, case analysis, exceptions.
set ::env(SIGNOFF_MODE) func
proc without_port_delays {source target lines} {
  set handle [open $source]
  set all [split [read $handle] "\n"]
  close $handle
  set kept [lsearch -all -inline -not -regexp $all {^\s*set_(input|output)_delay\M}]
  if {[llength $all] - [llength $kept] != $lines} {
    error "expected $lines port delay lines in [file tail $source], found [expr {[llength $all] - [llength $kept]}]"
  }
  set handle [open $target w]
  puts -nonewline $handle [join $kept "\n"]
  close $handle
}
without_port_delays $views/demod_func_model.sdc $views/demod_func_margins.sdc 16
without_port_delays flow/constraints/demod_scan.sdc $views/demod_scan_margins.sdc 10
read_sdc $views/demod_func_margins.sdc
read_sdc $views/demod_scan_margins.sdc
set_propagated_clock [all_clocks]
dict for {pin clocks} $arcs {
  set add {}
  foreach clock [dict keys $clocks] {
    set_input_delay 0.0 -clock $clock {*}$add [get_ports $pin]
    set add -add_delay
  }
}

# Worst margin of each pin, edge, check and capturing clock, in ns, with the
# first pin that the worst path reaches after the port: {key {margin load}}
proc margins {arcs} {
  set found {}
  dict for {pin clocks} $arcs {
    foreach edge {rise fall} {
      foreach side {max min} {
        set ends [find_timing_paths -${edge}_from [get_ports $pin] -path_delay $side \
          -group_path_count 100000 -endpoint_path_count 1]
        foreach end $ends {
          # write_timing_model takes only ends with a capturing clock edge
          set target [$end target_clk]
          if {$target eq "NULL"} {
            continue
          }
          set clock [get_name $target]
          set data [$end data_arrival_time]
          set latency [$end target_clk_delay]
          set check [$end margin]
          set value [expr {($side eq "max" ? $data - $latency : $latency - $data) + $check}]
          set type [expr {$side eq "max" ? "setup" : "hold"}]
          set key [list $pin $clock $type $edge]
          if {![dict exists $found $key] || $value > [lindex [dict get $found $key] 0]} {
            dict set found $key [list $value [lindex [[$end path] pins] end-1]]
          }
        }
      }
    }
  }
  set ns {}
  dict for {key entry} $found {
    dict set ns $key [list [expr {[lindex $entry 0] * 1e9}] [lindex $entry 1]]
  }
  return $ns
}

# Latest (setup) or earliest (hold) arrival of an edge at a pin, in ns
proc arrival_at {pin edge type} {
  set side [expr {$type eq "setup" ? "max" : "min"}]
  set best ""
  set paths [[lindex [$pin vertices] 0] path_iterator $edge $side]
  while {[$paths has_next]} {
    set time [[$paths next] arrival]
    if {$best eq "" || ($side eq "max" ? $time > $best : $time < $best)} {
      set best $time
    }
  }
  $paths finish
  if {$best eq ""} {
    error "no $edge arrival at [get_full_name $pin]"
  }
  return [expr {$best * 1e9}]
}

# Arrivals at each margin's first pin after the port
proc first_arrivals {found} {
  set arrivals {}
  dict for {key entry} $found {
    lassign $key pin clock type edge
    set load [lindex $entry 1]
    dict set arrivals [list [get_full_name $load] $edge $type] [arrival_at $load $edge $type]
  }
  return $arrivals
}

# 1. Nominal, with an ideal edge at each input as write_timing_model measures:
# the SDC's derates set to 1.0
foreach side {early late} {
  set_timing_derate -$side 1.0 -cell_delay
  set_timing_derate -$side 1.0 -net_delay
}
set nominal [margins $arcs]

# 2. With the SDC's derates
foreach line [split [exec grep -E {^\s*set_timing_derate} flow/constraints/demod_func.sdc] "\n"] {
  if {[lsearch -exact {
    "set_timing_derate -early 0.95 -cell_delay" "set_timing_derate -late 1.05 -cell_delay"
    "set_timing_derate -early 0.95 -net_delay" "set_timing_derate -late 1.05 -net_delay"} [string trim $line]] < 0} {
    error "demod_func.sdc has a derate that this session does not apply: $line"
  }
}
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set derated [margins $arcs]
set ideal_arrivals [first_arrivals $derated]

# 3. With the SDC's driving cell on each input that has an arc
# A scalar check cannot follow the input's slew, and the input buffers behind
# the ports are slower on the driving cell's edge than on an ideal one (up to
# 0.03 ns at the slow corner on run 25's views). The margins are measured at
# the specification's drive. The driving cell's own delay, which OpenSTA
# counts on the port's net, is the chip's and is taken out again: from each
# port to the first pin of its worst path, the arrival on the ideal edge
# stands in for the one on the driven edge.
set drive [exec grep -E {^\s*set_driving_cell} flow/constraints/demod_func.sdc]
if {![regexp {^\s*set_driving_cell\s+(.*\S)\s+\[all_inputs\]\s*$} $drive -> drive_args]} {
  error "demod_func.sdc's driving cell is not set on all inputs: $drive"
}
set_driving_cell {*}$drive_args [get_ports [dict keys $arcs]]
set driven [margins $arcs]
set driven_arrivals [first_arrivals $driven]
set final {}
dict for {key entry} $driven {
  lassign $key pin clock type edge
  lassign $entry value load
  set load_key [list [get_full_name $load] $edge $type]
  if {![dict exists $ideal_arrivals $load_key]} {
    error "[get_full_name $load] is on the worst $type path of $pin only with the driving cell"
  }
  set driver [expr {[dict get $driven_arrivals $load_key] - [dict get $ideal_arrivals $load_key]}]
  dict set final $key [expr {$type eq "setup" ? $value - $driver : $value + $driver}]
}

# Each of the model's arcs against the nominal recomputation, then replaced
set report [open $summary_file w]
puts $report "Input setup and hold arcs of [file tail $model]: as written, recomputed nominal, with the SDC's derates, and with"
puts $report "its derates and driving cell (less the driving cell's own delay), which [file tail $output] takes; ns"
puts $report [format "%-16s %-8s %-5s %-4s %9s %9s %9s %9s %8s" pin clock check edge model nominal derated driven added]
set failures 0
set largest 0
set replacements {}
dict for {pin clocks} $arcs {
  dict for {clock types} $clocks {
    dict for {type edges} $types {
      dict for {edge written} $edges {
        set key [list $pin $clock $type $edge]
        if {![dict exists $nominal $key] || ![dict exists $derated $key] || ![dict exists $final $key]} {
          puts $report [format "%-16s %-8s %-5s %-4s %9.5f %9s %9s %9s %8s  FAIL: no path" $pin $clock $type $edge $written - - - -]
          incr failures
          continue
        }
        set again [lindex [dict get $nominal $key] 0]
        set plain [lindex [dict get $derated $key] 0]
        set value [dict get $final $key]
        set ok [expr {abs($again - $written) <= 0.002}]
        if {!$ok} {
          incr failures
        }
        set largest [expr {max($largest, $value - $written)}]
        puts $report [format "%-16s %-8s %-5s %-4s %9.5f %9.5f %9.5f %9.5f %+8.4f  %s" $pin $clock $type $edge \
          $written $again $plain $value [expr {$value - $written}] [expr {$ok ? "ok" : "FAIL: nominal differs"}]]
        lappend replacements [list {*}[dict get $places $key] [format %.5f $value]]
      }
    }
  }
}
# From the end of the text, so that earlier places keep their offsets
set patched $text
foreach replacement [lsort -integer -decreasing -index 0 $replacements] {
  lassign $replacement first last value
  set patched [string replace $patched $first $last $value]
}
set verdict [expr {$failures ? "FAIL" : "PASS"}]
set summary [format "VIEW MARGINS %s: %d arcs, %d failed items, at most %+.4f ns added" $verdict $count $failures $largest]
puts $report $summary
close $report
puts $summary
if {$failures} {
  exit 1
}
set handle [open $output w]
puts -nonewline $handle $patched
close $handle
