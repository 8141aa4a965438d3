# demod hand-off LEF read back against the pin file and the layer plan

set build $::env(DEMOD_BUILD)
set views $build/views
set lef $views/demod.lef
if {[info exists ::env(READBACK_LEF)]} {
  set lef $::env(READBACK_LEF)
}
set report_path $views/readback/lef.rpt
if {[info exists ::env(READBACK_REPORT)]} {
  set report_path $::env(READBACK_REPORT)
}
file mkdir [file dirname $report_path]
set report [open $report_path w]
set failures 0

proc result {ok item text} {
  set line [format "%-4s %-12s %s" [expr {$ok ? "ok" : "FAIL"}] $item $text]
  puts $line
  puts $::report $line
  if {!$ok} {
    incr ::failures
  }
}

# The first few names of a list, for a report line
proc first_of {items} {
  if {![llength $items]} {
    return ""
  }
  set shown [join [lrange $items 0 2] ", "]
  expr {[llength $items] > 3 ? " ($shown, ...)" : " ($shown)"}
}

proc note {text} {
  puts "info $text"
  puts $::report "info $text"
}

read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $lef
source flow/scripts/pins.tcl
note "LEF $lef"

# Macro
set master [[ord::get_db] findMaster demod]
if {$master eq "NULL"} {
  result 0 macro "no macro demod in the LEF"
  close $report
  exit 1
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
result [expr {[$master getType] eq "BLOCK"}] macro [format "class %s, %.2f x %.2f um" [$master getType] $width $height]

# Pin file
set pin_file $views/demod.pins
set copy [open $pin_file]
set original [open flow/demod.pins]
result [expr {[read $copy] eq [read $original]}] pinfile "$pin_file is flow/demod.pins"
close $copy
close $original
set groups [read_pin_file $pin_file]

# Pin shapes
set shapes {}
set supplies {}
foreach mterm [$master getMTerms] {
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes [list [[$box getTechLayer] getName] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supplies [$mterm getName] [list [$mterm getSigType] $boxes]
  } else {
    dict set shapes [$mterm getName] $boxes
  }
}

set expected {}
foreach group $groups {
  lappend expected {*}[lindex $group 5]
}
set missing [lmap pin $expected {if {[dict exists $shapes $pin]} continue; set pin}]
set extra [lmap pin [dict keys $shapes] {if {$pin in $expected} continue; set pin}]
result [expr {![llength $missing] && ![llength $extra]}] pins \
  "[dict size $shapes] signal pins in the LEF and [llength $expected] in the pin file, [llength $missing] missing[first_of $missing], [llength $extra] extra[first_of $extra]"

# Place, edge and layer of each pin
# A pin must touch its edge with a single shape whose centre lies within
# 5 nm of the place that the pin file gives.
set edges {}
foreach group $groups {
  lassign $group edge corner offset pitch layer pins
  set index 0
  set misplaced {}
  foreach pin $pins {
    set boxes [expr {[dict exists $shapes $pin] ? [dict get $shapes $pin] : {}}]
    lassign [pin_location $group $index $width $height] want_x want_y
    incr index
    if {[llength $boxes] != 1} {
      lappend misplaced "$pin ([llength $boxes] shapes)"
      continue
    }
    lassign [lindex $boxes 0] pin_layer x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    if {$edge eq "west"} {
      set on_edge [expr {abs($x0) < 0.001}]
      set along [expr {abs($y - $want_y)}]
      dict lappend edges west [list $y $pin]
    } else {
      set on_edge [expr {abs($y0) < 0.001}]
      set along [expr {abs($x - $want_x)}]
      dict lappend edges south [list $x $pin]
    }
    if {$pin_layer ne $layer || !$on_edge || $along > 0.005} {
      lappend misplaced [format "%s on %s at %.3f, %.3f" $pin $pin_layer $x $y]
    }
  }
  result [expr {![llength $misplaced]}] pins \
    "$edge group from [lindex $pins 0], [llength $pins] pins on $layer, [llength $misplaced] off their place, edge or layer[first_of $misplaced]"
}

# Order along each edge
# West pins run from the south and south pins from the west, so sorting by
# position must give the pin file's order.
foreach edge {west south} {
  set placed [expr {[dict exists $edges $edge] ? [dict get $edges $edge] : {}}]
  set wanted [lmap entry $placed {lindex $entry 1}]
  set sorted [lmap entry [lsort -real -index 0 $placed] {lindex $entry 1}]
  set swapped {}
  for {set i 0} {$i < [llength $sorted]} {incr i} {
    if {[lindex $sorted $i] ne [lindex $wanted $i]} {
      lappend swapped [lindex $sorted $i]
    }
  }
  result [expr {[llength $placed] && ![llength $swapped]}] order \
    "[llength $placed] pins on the $edge edge, [llength $swapped] out of the pin file's order[first_of $swapped]"
}
set sides {}
dict for {pin boxes} $shapes {
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1
    if {abs($x0) < 0.001} {
      dict set sides west 1
    } elseif {abs($y0) < 0.001} {
      dict set sides south 1
    } else {
      dict set sides other 1
    }
  }
}
result [expr {[lsort [dict keys $sides]] eq {south west}}] pins "signal pins on the [join [lsort [dict keys $sides]] { and }] edges"

# Supply pins
set grid_layers {}
foreach name {VDD VSS} type {POWER GROUND} {
  if {![dict exists $supplies $name]} {
    result 0 supply "no $name pin"
    continue
  }
  lassign [dict get $supplies $name] sig_type boxes
  set layers [lsort -unique [lmap box $boxes {lindex $box 0}]]
  set straps [lmap box $boxes {lassign $box layer x0 y0 x1 y1; if {$y1 - $y0 < $height - 0.01} continue; set x0}]
  result [expr {$sig_type eq $type && $layers eq {TopMetal1}}] supply \
    "$name is $sig_type on [join $layers {, }], [llength $straps] full-height straps"
}
set other_supplies [lmap name [dict keys $supplies] {if {$name in {VDD VSS}} continue; set name}]
result [expr {![llength $other_supplies]}] supply "[llength $other_supplies] further supply pins[first_of $other_supplies]"

# Obstructions
# Signals use Metal1 to Metal5 and the grid TopMetal1, so exactly these
# layers must be obstructed and TopMetal2 must stay free for the chip.
set obstructed {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  dict lappend obstructed $layer [format "%.2f %.2f %.2f %.2f" \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
set reach {0 0}
dict for {layer boxes} $obstructed {
  note "obstruction on $layer, [llength $boxes] shapes, the first [lindex $boxes 0] um"
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set reach [list [expr {max([lindex $reach 0], $x1)}] [expr {max([lindex $reach 1], $y1)}]]
  }
}
note [format "obstructions reach x = %.2f and y = %.2f um of the %.2f x %.2f um outline" {*}$reach $width $height]
set wanted_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
result [expr {[lsort [dict keys $obstructed]] eq [lsort $wanted_layers]}] obstruction \
  "obstructions on [join [lsort [dict keys $obstructed]] {, }]"
set top {}
dict for {pin boxes} [dict merge $shapes [dict map {name entry} $supplies {lindex $entry 1}]] {
  foreach box $boxes {
    if {[lindex $box 0] eq "TopMetal2"} {
      lappend top $pin
    }
  }
}
if {[dict exists $obstructed TopMetal2]} {
  lappend top obstruction
}
result [expr {![llength $top]}] topmetal2 "[llength $top] pins or obstructions on TopMetal2[first_of $top]"

if {$failures} {
  puts $report "LEF READBACK FAIL: $failures items"
  puts "LEF READBACK FAIL: $failures items"
  close $report
  exit 1
}
puts $report "LEF READBACK PASS"
puts "LEF READBACK PASS"
close $report
