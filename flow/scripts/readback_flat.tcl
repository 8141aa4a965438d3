# demod port slacks of one corner, flat, with sign-off's parasitics, as the reference of the Liberty readback

set ::clock_tree_built 1
set build $::env(DEMOD_BUILD)
set corner $::env(VIEW_CORNER)
set signoff $::env(READBACK_SIGNOFF)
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

# Sign-off's layout and parasitics
# Sign-off times a flattened copy of the final database, whose net names the
# SPEF follows, with | as the divider.
read_db $signoff/layout/final.odb
set spef [glob $signoff/parasitics/${corner}_*.spef]
sta::set_path_divider |
read_spef $spef
sta::set_path_divider /

# Functional constraints
# With READBACK_EDGE=ideal the session reads the copy of the functional SDC
# that the views are written from, whose clock ports have no driving cell,
# and writes only the clock arrivals at the reference registers that the
# sign-off session found. The timing model's arcs start at its clock pin with
# such an edge.
set ideal [expr {[info exists ::env(READBACK_EDGE)] && $::env(READBACK_EDGE) eq "ideal"}]
set ::env(SIGNOFF_MODE) func
if {$ideal} {
  read_sdc $build/views/demod_func_model.sdc
} else {
  read_sdc flow/constraints/demod_func.sdc
}
read_sdc flow/constraints/demod_scan.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

file mkdir $build/views/readback
if {$ideal} {
  set flat [open $build/views/readback/flat_$corner.txt]
  set pins {}
  while {[gets $flat line] >= 0} {
    if {[lindex $line 0] eq "reference"} {
      dict set pins [lindex $line 1] [lindex $line 2]
    }
  }
  close $flat
  if {[dict size $pins] != 2} {
    error "flat_$corner.txt names [dict size $pins] reference registers, not 2"
  }
  sta::worst_slack_cmd max
  set out [open $build/views/readback/flat_${corner}_ideal.txt w]
  puts $out "# [file tail $build] flat, clock ports with an ideal edge, parasitics [file tail $spef] of [file tail $signoff]"
  dict for {clock name} $pins {
    set vertex [lindex [[get_pins $name] vertices] 0]
    set early [dict values [::clock_arrival::edges $vertex rise min]]
    set late [dict values [::clock_arrival::edges $vertex rise max]]
    puts $out [format "reference %s %s %.4f %.4f" $clock $name \
      [expr {[tcl::mathfunc::min {*}$early] * 1e9}] [expr {[tcl::mathfunc::max {*}$late] * 1e9}]]
  }
  close $out
  exit 0
}
set out [open $build/views/readback/flat_$corner.txt w]
puts $out "# [file tail $build] flat, $side paths, parasitics [file tail $spef] of [file tail $signoff]"

# Budget reference registers
foreach clock {clk_core clk_cfg} {
  set pin [lindex [at_mean_arrival $clock] end]
  set vertex [lindex [$pin vertices] 0]
  set early [dict values [::clock_arrival::edges $vertex rise min]]
  set late [dict values [::clock_arrival::edges $vertex rise max]]
  puts $out [format "reference %s %s %.4f %.4f" $clock [sta::get_full_name $pin] \
    [expr {[tcl::mathfunc::min {*}$early] * 1e9}] [expr {[tcl::mathfunc::max {*}$late] * 1e9}]]
}

# Worst path of each port with a budget
set inputs [get_ports {s_sym_tdata[*] s_sym_tvalid s_own_tdata[*] s_own_tvalid m_llr_tready cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set outputs [get_ports {s_sym_tready s_own_tready m_llr_tdata[*] m_llr_tuser[*] m_llr_tvalid cfg_ack cfg_err cfg_rdata[*]}]
# An input's worst path is listed by sign-off only where it is also the
# worst path of its endpoint ("own"); otherwise ("shared") sign-off lists the
# port, if at all, with a path of more slack.
foreach port $inputs {
  set paths [find_timing_paths -from $port -path_delay $side -sort_by_slack]
  set slack [expr {[[lindex $paths 0] slack] * 1e9}]
  set end [[lindex $paths 0] pin]
  # A later search frees the earlier one's paths: read each first.
  set worst [lindex [find_timing_paths -to $end -path_delay $side -sort_by_slack] 0]
  set start [get_full_name [lindex [[$worst path] pins] end]]
  set owner [expr {$start eq [get_full_name $port] ? "own" : "shared"}]
  puts $out [format "port %s input %.4f %s" [get_full_name $port] $slack $owner]
}
foreach port $outputs {
  set paths [find_timing_paths -to $port -path_delay $side -sort_by_slack]
  puts $out [format "port %s output %.4f" [get_full_name $port] [expr {[[lindex $paths 0] slack] * 1e9}]]
}

# Sign-off's own figures
# Sign-off lists the worst path of each endpoint, so an output port has its
# own line and an input port only where its path is an endpoint's worst.
set listed {}
set facts [open [glob $signoff/timing/func/${corner}_*/sta.tsv]]
while {[gets $facts line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne $side} {
    continue
  }
  lassign [lrange $fields 3 6] at_port slack end start
  set port [expr {$at_port ? $end : $start}]
  if {[string first / $port] < 0 && (![dict exists $listed $port] || $slack < [dict get $listed $port])} {
    dict set listed $port $slack
  }
}
close $facts
foreach port [concat $inputs $outputs] {
  set name [get_full_name $port]
  if {[dict exists $listed $name]} {
    puts $out [format "signoff %s %.4f" $name [dict get $listed $name]]
  }
}
close $out
