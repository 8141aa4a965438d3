# Clock paths of sample registers on a trial's 4_cts.odb (trials only, not in the flow)
set stage_input 4_cts
set ::clock_tree_built 1
source flow/scripts/load.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set lat [::clock_arrival::latencies [::clock_arrival::macros]]
set pins [dict get $lat clk_core]
set list {}
dict for {pin corners} $pins { lappend list [list [sta::get_full_name $pin] [expr {[lindex $corners 1]*1e9}]] }
set list [lsort -real -index 1 $list]
set n [llength $list]
puts "registers $n min [lindex $list 0] max [lindex $list end] median [lindex $list [expr {$n/2}]]"
# histogram
set h {}
foreach e $list { set b [expr {int([lindex $e 1]*10)/10.0}]; dict incr h $b }
dict for {b c} $h { puts "  bin $b : $c" }
# cell census of clock nets
set kinds {}
foreach inst [$block getInsts] {
  set m [[$inst getMaster] getName]
  set name [$inst getName]
  if {[regexp {^(clkbuf|clkload|delaybuf|clock_|sram_clock|wire)} $name -> k] && [string match sg13g2_* $m]} { dict incr kinds "$k $m" }
  if {[string match *lgcp* $m]} { dict incr kinds "gate $m" }
}
dict for {k c} $kinds { puts "  cells $k : $c" }
foreach idx [list 0 [expr {$n/2}] [expr {$n-1}]] {
  set pin [lindex $list $idx 0]
  regsub {/CLK$} $pin {} inst
  puts "==== path to $pin arrival [lindex $list $idx 1]"
  set d [get_pins $inst/D]
  if {[llength $d]} {
    report_checks -to $d -path_delay max -scenes slow -format full_clock_expanded -fields {fanout cap}
  }
}
