# demod clock insertion delay and skew of one corner, on the final database with the flow's parasitics

set ::clock_tree_built 1
set build $::env(DEMOD_BUILD)
set corner $::env(CLOCK_CORNER)
source $build/views.tcl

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
read_spef $build/6_final.spef

# Functional constraints
set ::env(SIGNOFF_MODE) func
read_sdc flow/constraints/demod_func.sdc
read_sdc flow/constraints/demod_scan.sdc
set_propagated_clock [all_clocks]

# Register clock pins
# Latencies are taken as at_mean_arrival takes them: at the register's active
# edge, midway between the early and the late arrival, SRAMs left out.
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set latency_of {}
dict for {clock pins} $latencies {
  dict for {pin corners} $pins {
    dict set latency_of [sta::get_full_name [$pin instance]] [list $clock [expr {[lindex $corners 1] * 1e9}]]
  }
}

set report [open $build/clocks_$corner.rpt w]
puts $report "Clock insertion delay and skew, $corner corner, [file tail $build]/6_final.odb with the flow's extraction (6_final.spef, nominal RC)"
puts $report ""
puts $report [format "%-10s %10s %9s %9s %9s %9s" clock registers "min ns" "mean ns" "max ns" "skew ns"]
dict for {clock pins} $latencies {
  set times [lmap {pin corners} $pins {expr {[lindex $corners 1] * 1e9}}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts $report [format "%-10s %10d %9.3f %9.3f %9.3f %9.3f" $clock [llength $times] $low $mean $high [expr {$high - $low}]]
}

# Reference registers of the port budgets
# The SDC counts every port delay from the register nearest the mean. Its
# early and late arrivals are what a chip-level model of the block needs.
puts $report ""
puts $report [format "%-10s %-48s %9s %9s %9s" clock "reference register clock pin" "early ns" "late ns" "mean ns"]
foreach clock {clk_core clk_cfg} {
  set pin [lindex [at_mean_arrival $clock] end]
  set vertex [lindex [$pin vertices] 0]
  set early [dict values [::clock_arrival::edges $vertex rise min]]
  set late [dict values [::clock_arrival::edges $vertex rise max]]
  puts $report [format "%-10s %-48s %9.4f %9.4f %9.4f" $clock [sta::get_full_name $pin] \
    [expr {[tcl::mathfunc::min {*}$early] * 1e9}] [expr {[tcl::mathfunc::max {*}$late] * 1e9}] \
    [mean_clock_arrival $clock]]
}

# Port registers of each interface
# A port register is a flip-flop that an input port reaches or that drives
# an output port through logic alone.
set interfaces {
  "symbol input"  {s_sym_tdata[*] s_sym_tvalid} s_sym_tready
  "own input"     {s_own_tdata[*] s_own_tvalid} s_own_tready
  "LLR output"    m_llr_tready {m_llr_tdata[*] m_llr_tuser[*] m_llr_tvalid}
  "register port" {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]} {cfg_ack cfg_err cfg_rdata[*]}
}
puts $report ""
puts $report [format "%-14s %-9s %10s %9s %9s %9s %14s" interface clock registers "min ns" "mean ns" "max ns" "mean - clock"]
foreach {name inputs outputs} $interfaces {
  set cells [concat [get_fanout -from [get_ports $inputs] -flat -endpoints_only -only_cells] \
    [get_fanin -to [get_ports $outputs] -flat -startpoints_only -only_cells]]
  set times {}
  foreach cell $cells {
    set cell_name [get_full_name $cell]
    if {[dict exists $latency_of $cell_name]} {
      lassign [dict get $latency_of $cell_name] clock time
      dict set times $clock $cell_name $time
    }
  }
  dict for {clock registers} $times {
    set values [dict values $registers]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $report [format "%-14s %-9s %10d %9.3f %9.3f %9.3f %14.3f" $name $clock [llength $values] \
      [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] [expr {$mean - [mean_clock_arrival $clock]}]]
  }
}
close $report
