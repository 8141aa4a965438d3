# Clock gates split to their sinks
# Each clock gate whose gated net has more than max_sinks flip-flops, or
# whose sinks span more than max_span um (half perimeter of their box), is
# copied once for every group of at most max_sinks sinks within that span,
# the groups cut by halving the sink box along its longer side. Every copy shares the gate's clock,
# enable and test-enable nets, stands at its group's centre, and drives its
# group alone, so that a gate is a leaf driver of the tree.
proc split_groups {points max_sinks max_span} {
  set xs [lmap p $points {lindex $p 0}]
  set ys [lmap p $points {lindex $p 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] == 1 || ([llength $points] <= $max_sinks && $dx + $dy <= $max_span)} {
    return [list $points]
  }
  set index [expr {$dx >= $dy ? 0 : 1}]
  set sorted [lsort -integer -index $index $points]

  # halves whose sizes are multiples of max_sinks where possible
  set n [llength $sorted]
  set groups [expr {($n + $max_sinks - 1) / $max_sinks}]
  if {$groups < 2} {
    set left [expr {$n / 2}]
  } else {
    set left [expr {(($groups + 1) / 2) * $n / $groups}]
  }
  return [concat [split_groups [lrange $sorted 0 [expr {$left - 1}]] $max_sinks $max_span] \
                 [split_groups [lrange $sorted $left end] $max_sinks $max_span]]
}

# Region of a gate copy
# The detailed placer keeps cells that are not in a region's group out of it,
# even out of an inclusive band, so a gate whose flip-flops all lie in one
# band (the lane operand registers) is pushed to the band's far edge, 100 um
# from them, unless it joins their group. A gate whose sinks share no group
# leaves its own group, which would draw it back into that region.
proc join_sink_group {gate points} {
  set groups [lsort -unique [lmap p $points {[[lindex $p 2] getInst] getGroup}]]
  set current [$gate getGroup]
  set target NULL
  if {[llength $groups] == 1 && [lindex $groups 0] ne "NULL"} {
    set target [lindex $groups 0]
  }
  if {$current eq $target} {
    return
  }
  if {$current ne "NULL"} {
    $current removeInst $gate
  }
  if {$target ne "NULL"} {
    $target addInst $gate
  }
}

proc split_clock_gates {block max_sinks max_span} {
  set gates 0
  set copies 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
      continue
    }
    set out [[$inst findITerm GCLK] getNet]
    set points {}
    foreach iterm [$out getITerms] {
      if {[$iterm isInputSignal]} {
        set box [$iterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
      }
    }
    set groups [split_groups $points $max_sinks [expr {$max_span * [$block getDbUnitsPerMicron]}]]
    if {[llength $groups] == 1} {
      continue
    }
    incr gates
    set k 0
    foreach group $groups {
      set cx [expr {[tcl::mathop::+ {*}[lmap p $group {lindex $p 0}]] / [llength $group]}]
      set cy [expr {[tcl::mathop::+ {*}[lmap p $group {lindex $p 1}]] / [llength $group]}]
      if {$k == 0} {
        set gate $inst
        set net $out
      } else {
        set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split$k"]
        foreach pin {CLK GATE SCE} {
          [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$out getName]_split$k"]
        $net setSigType CLOCK
        [$gate findITerm GCLK] connect $net
        foreach p $group {
          set iterm [lindex $p 2]
          $iterm disconnect
          $iterm connect $net
        }
        incr copies
      }
      $gate setLocation $cx $cy
      $gate setPlacementStatus PLACED
      join_sink_group $gate $group
      incr k
    }
  }
  puts "clock gates split: $gates gates, $copies copies, at most $max_sinks sinks and $max_span um (half perimeter) each"
}

# Clock gates far from their sinks
# Prints the gates whose farthest clock pin lies more than limit um away
# (Manhattan, from the gate's origin), the worst first.
proc report_gate_reach {block limit} {
  set units [$block getDbUnitsPerMicron]
  set rows {}
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
      continue
    }
    incr gates
    lassign [$inst getLocation] gx gy
    set reach 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        set reach [expr {max($reach, abs($x - $gx) + abs($y - $gy))}]
      }
    }
    if {$reach > $limit * $units} {
      lappend rows [list [expr {double($reach) / $units}] [$inst getName] [expr {double($gx) / $units}] [expr {double($gy) / $units}]]
    }
  }
  puts [format "clock gates farther than %g um from a sink: %d of %d" $limit [llength $rows] $gates]
  foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 9] {
    puts [format "  %.1f um  %s at (%.1f, %.1f)" {*}$row]
  }
}
