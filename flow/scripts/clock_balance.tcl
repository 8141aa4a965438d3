# Clock arrivals balanced by delay stages
# The tree builder balances the gates' clock pins with the free registers'
# pins, so a gated register arrives a gate's delay later, and its leaves
# spread further (tree stage of run 36: register arrivals 1.720 to 2.365 ns
# at the slow corner, leaf nets 1.89 to 2.23 ns from the 5th to the 95th
# percentile, while the registers of one leaf net lie within 0.133 ns).
# Each pass below finds, on every path from the root, the highest clock net
# whose registers all arrive at least min_gain before the target (the
# arrival below which quantile of the registers lay when balancing began),
# and inserts a copy of that net's driver (a sg13g2_buf_4 below a clock gate)
# at the driver's place, driving all of the net's loads. The old driver then
# drives one pin and the copy the old wire, so the slew at the loads stays
# as it was. Where the net is short of the target by more than a copy adds,
# a delay cell goes between the old driver and the copy, driving the copy's
# pin alone. A net with an SRAM clock pin below it is left alone, because
# the SRAM read paths hold the slow corner's least margin. The passes repeat,
# with the arrivals timed again, until a pass delays nothing or the passes
# run out.

namespace eval clock_balance {
  variable units 1000
}

# Loads, register clock pins and SRAM pins below a clock net
proc clock_balance::walk {net} {
  variable below
  variable has_sram
  variable children
  set name [$net getName]
  if {[info exists below($name)]} {
    return
  }
  variable direct
  set below($name) {}
  set direct($name) {}
  set has_sram($name) 0
  set children($name) {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock]} {
      set has_sram($name) 1
    } elseif {[string match sg13g2_buf_* $master_name]} {
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL"} {
        walk $out
        set child [$out getName]
        lappend children($name) $child
        lappend below($name) {*}$below($child)
        if {$has_sram($child)} {
          set has_sram($name) 1
        }
      }
    } elseif {[string match sg13g2_*lgcp_* $master_name]} {
      set out [[$inst findITerm GCLK] getNet]
      if {$out ne "NULL"} {
        walk $out
        set child [$out getName]
        lappend children($name) $child
        lappend below($name) {*}$below($child)
      }
    } else {
      set pin [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
      lappend below($name) $pin
      lappend direct($name) $pin
    }
  }
}

# Slow-corner arrival of every clk_core register clock pin, by full name
proc clock_balance::arrivals {} {
  set result {}
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $latencies clk_core]} {
    error "clock balance: no clk_core register arrivals"
  }
  dict for {pin corners} [dict get $latencies clk_core] {
    dict set result [string map {\\ {}} [sta::get_full_name $pin]] [dict get $corners slow]
  }
  return $result
}

proc clock_balance::quantile {values q} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {min([llength $sorted] - 1, int($q * [llength $sorted]))}]]
}

# One pass: the nets to delay, highest first on each path
proc clock_balance::choose {net target min_gain arrival} {
  variable below
  variable has_sram
  variable children
  set chosen {}
  set times {}
  set name [$net getName]
  foreach pin $below($name) {
    if {[dict exists $arrival $pin]} {
      lappend times [dict get $arrival $pin]
    }
  }
  if {![llength $times]} {
    return {}
  }
  set driver [$net getFirstOutput]
  set deficit [expr {$target - [tcl::mathfunc::max {*}$times]}]
  if {!$has_sram($name) && $driver ne "NULL" && $deficit >= $min_gain} {
    return [list [list $net $deficit]]
  }
  # Registers on this net that are early while others on it are not get a
  # buffer of their own, on a net with an SRAM below it too, since the SRAM
  # keeps its clock.
  variable direct
  if {$driver ne "NULL"} {
    set early {}
    set latest 0
    foreach pin $direct($name) {
      if {[dict exists $arrival $pin] && $target - [dict get $arrival $pin] >= $min_gain} {
        lappend early $pin
        set latest [expr {max($latest, [dict get $arrival $pin])}]
      }
    }
    if {[llength $early]} {
      lappend chosen [list $net [expr {$target - $latest}] $early]
    }
  }
  foreach child $children($name) {
    lappend chosen {*}[choose [[ord::get_db_block] findNet $child] $target $min_gain $arrival]
  }
  return $chosen
}

proc clock_balance::insert_stage {block net count delay_cell {subset {}}} {
  set driver [[$net getFirstOutput] getInst]
  set master [[$driver getMaster] getName]
  if {![string match sg13g2_buf_* $master]} {
    set master sg13g2_buf_4
  }
  set loads {}
  set load_iterms {}
  foreach iterm [$net getITerms] {
    set pin [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[$iterm isInputSignal] && (![llength $subset] || $pin in $subset)} {
      lappend loads $pin
      lappend load_iterms $iterm
    }
  }
  if {[llength $subset]} {
    set master sg13g2_buf_4
  }
  set units [$block getDbUnitsPerMicron]
  lassign [$driver getLocation] x y
  insert_buffer -buffer_cell $master -net [get_nets [$net getName]] -load_pins [get_pins $loads] \
    -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
    -buffer_name clock_balance_buffer_$count -net_name clock_balance_net_$count
  # insert_buffer may add a number to the names, so the new buffer is found
  # as the new driver of the loads.
  set out [[lindex $load_iterms 0] getNet]
  set buffer [[$out getFirstOutput] getInst]
  if {[$buffer getName] eq [$driver getName]} {
    error "clock balance: insert_buffer left [$net getName] as it was"
  }
  foreach iterm $load_iterms {
    if {[$iterm getNet] ne $out} {
      error "clock balance: the loads of [$net getName] are not all on [$out getName]"
    }
  }
  $out setSigType CLOCK
  # The copy stands at its driver and joins the driver's group, or the
  # detailed placer pushes it out of an inclusive band.
  set group [$driver getGroup]
  if {$group ne "NULL"} {
    $group addInst $buffer
  }
  if {$delay_cell eq ""} {
    return 1
  }
  # A delay cell between the old driver and the copy drives the copy's input
  # pin alone.
  set copy_input [string map {\\ {}} "[$buffer getName]/A"]
  insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $copy_input] \
    -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
    -buffer_name clock_balance_delay_$count -net_name clock_balance_delay_net_$count
  set delay_net [[$buffer findITerm A] getNet]
  set delay [[$delay_net getFirstOutput] getInst]
  if {[[$delay getMaster] getName] ne $delay_cell} {
    error "clock balance: no $delay_cell ahead of [$buffer getName]"
  }
  $delay_net setSigType CLOCK
  if {$group ne "NULL"} {
    $group addInst $delay
  }
  return 2
}

# Slow-corner delays of one stage at a light load, from the library's tables
# (0.1 ns input slew, a few fF): a driver's copy adds about 0.11 ns, and the
# delay cells about 0.22, 0.30 and 0.58 ns.
namespace eval clock_balance {
  variable copy_delay 0.11e-9
  variable delay_cells {sg13g2_dlygate4sd3_1 0.58e-9 sg13g2_dlygate4sd2_1 0.30e-9 sg13g2_dlygate4sd1_1 0.22e-9}
}

proc clock_balance::delay_cell_for {deficit} {
  variable copy_delay
  variable delay_cells
  set rest [expr {$deficit - $copy_delay}]
  foreach {cell delay} $delay_cells {
    if {$delay <= $rest + 0.03e-9} {
      return $cell
    }
  }
  return ""
}

# The target is the arrival below which quantile of the registers lie when
# balancing starts, and it stays fixed through the passes.
proc clock_balance::balance {block quantile min_gain passes} {
  set root [[$block findBTerm clk_core] getNet]
  set count 0
  set cells 0
  set target ""
  for {set pass 1} {$pass <= $passes} {incr pass} {
    variable below
    variable has_sram
    variable children
    array unset below
    array unset has_sram
    array unset children
    variable direct
    array unset direct
    estimate_parasitics -placement
    set arrival [arrivals]
    walk $root
    set times [dict values $arrival]
    if {$target eq ""} {
      set target [quantile $times $quantile]
    }
    set chosen [choose $root $target $min_gain $arrival]
    set earliest [lrange [lsort -real -stride 2 -index 1 $arrival] 0 5]
    puts [format "clock balance pass %d: clk_core registers %.3f to %.3f ns, mean %.3f ns, target %.3f ns, %d nets delayed" \
      $pass [expr {1e9 * [tcl::mathfunc::min {*}$times]}] [expr {1e9 * [tcl::mathfunc::max {*}$times]}] \
      [expr {1e9 * [tcl::mathop::+ {*}$times] / [llength $times]}] [expr {1e9 * $target}] [llength $chosen]]
    foreach {pin time} $earliest {
      puts [format "  early: %s %.3f ns" $pin [expr {1e9 * $time}]]
    }
    if {![llength $chosen]} {
      break
    }
    foreach pick $chosen {
      lassign $pick net deficit subset
      incr count
      incr cells [insert_stage $block $net $count [delay_cell_for $deficit] $subset]
    }
  }
  puts "clock balance: $count nets delayed, $cells cells inserted"
  return $cells
}
