# Floorplan and scan targets of a placed demod database
#
# Run from the project root: CHECK_ODB=build/demod/3_place.odb openroad -exit scripts/check_floorplan.tcl

set odb $::env(CHECK_ODB)
set ::env(DEMOD_BUILD) [file dirname $odb]
set stage_input [file rootname [file tail $odb]]
source flow/scripts/load.tcl
source flow/scripts/pins.tcl
source flow/scripts/scan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {ok item text} {
  puts [format "%-4s %-12s %s" [expr {$ok ? "ok" : "FAIL"}] $item $text]
  if {!$ok} {
    incr ::failures
  }
}

proc um {value} {
  expr {double($value) / $::dbu}
}

# Distance in um between two boxes, zero where they touch or overlap
proc box_distance {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {max(0, max($bx0 - $ax1, $ax0 - $bx1))}]
  set dy [expr {max(0, max($by0 - $ay1, $ay0 - $by1))}]
  expr {hypot($dx, $dy)}
}

proc box_of {object} {
  set box [$object getBBox]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

set core [$block getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
lassign $core_box core_x0 core_y0 core_x1 core_y1
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# Cells and macros
set macros {}
set cell_area 0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict set macros [$inst getName] $inst
  } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    lappend cells $inst
  }
}
set macro_area 0
dict for {name inst} $macros {
  lassign [box_of $inst] x0 y0 x1 y1
  set macro_area [expr {$macro_area + ($x1 - $x0) * ($y1 - $y0)}]
}

# Outline
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set core_area [expr {$core_width * $core_height}]
set ratio [expr {$core_height / $core_width}]
result [expr {abs($ratio - 1.6) < 0.01}] outline [format "core %.2f x %.2f um, %.3f:1 with the long edge west (1.6:1)" $core_width $core_height $ratio]

set report [open [file dirname $odb]/1_synth_stat.txt]
regexp {Chip area for top module '\\demod': ([0-9.]+)} [read $report] -> chip_area
close $report
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
result [expr {$utilization <= 53.0}] utilization [format "%.1f%% of the core (53%% at most, on the final design)" $utilization]

# Core for 53% at 1.6:1, on whole sites and rows
set site_width 0.48
set row_height 3.78
set wanted_area [expr {($cell_area + $macro_area) / 0.53}]
set wanted_width [expr {ceil(sqrt($wanted_area / 1.6) / $site_width) * $site_width}]
set wanted_height [expr {ceil(1.6 * $wanted_width / $row_height) * $row_height}]
puts [format "info outline      cells %.0f um2, macros %.0f um2; a core of %.2f x %.2f um gives %.1f%%" \
  $cell_area $macro_area $wanted_width $wanted_height [expr {100 * ($cell_area + $macro_area) / ($wanted_width * $wanted_height)}]]

# SRAM positions
# wrapper  orientation  pins face
set plan {
  u_llr_ram0 R0 south
  u_llr_ram1 MX north
  u_hist_ram R0 south
  u_rx_ram   MX north
  u_own_ram0 MX north
  u_own_ram1 R0 south
}
set sram {}
foreach {wrapper orientation facing} $plan {
  set found [lsearch -all -inline -regexp [dict keys $macros] "(^|/)$wrapper/"]
  if {[llength $found] != 1} {
    result 0 macros "no single SRAM inside $wrapper"
    continue
  }
  set inst [dict get $macros [lindex $found 0]]
  dict set sram $wrapper [box_of $inst]
  result [expr {[$inst getOrient] eq $orientation}] macros "$wrapper is [$inst getOrient], pins $facing ($orientation wanted)"
}
if {[dict size $sram] == 6} {
  set tolerance 1.0
  proc edge {wrapper side} {
    lassign [dict get $::sram $wrapper] x0 y0 x1 y1
    dict get [dict create west $x0 south $y0 east $x1 north $y1] $side
  }
  # The north-west stack stands off the west edge by a routing corridor
  # of 80 to 200 um, its three SRAMs aligned on the west.
  set corridor [expr {[edge u_llr_ram0 west] - $core_x0}]
  result [expr {$corridor >= 80.0 && $corridor <= 200.0 && abs([edge u_llr_ram1 west] - [edge u_llr_ram0 west]) < $tolerance \
    && abs([edge u_hist_ram west] - [edge u_llr_ram0 west]) < $tolerance}] macros \
    [format "north-west stack aligned, %.2f um off the west edge (80 to 200)" $corridor]
  result [expr {abs([edge u_llr_ram0 north] - $core_y1) < $tolerance}] macros "u_llr_ram0 on the north edge"
  set channel [expr {[edge u_llr_ram0 south] - [edge u_llr_ram1 north]}]
  result [expr {abs($channel - 80.0) < $tolerance}] macros [format "LLR channel %.2f um (80)" $channel]
  # Abutted, the two SRAMs' Metal4 supply strips touch (VDD to VSS in run 10)
  # and their n-wells, which reach their edges, break NW.b1 (1.8 um), so the
  # gap must be at least 1.8 um and at most 4 um.
  set gap [expr {[edge u_llr_ram1 south] - [edge u_hist_ram north]}]
  result [expr {$gap >= 1.8 && $gap <= 4.0}] macros \
    [format "u_hist_ram under the west end of u_llr_ram1, %.2f um apart (1.8 to 4)" $gap]
  result [expr {abs([edge u_rx_ram west] - $core_x0) < $tolerance && abs([edge u_rx_ram south] - $core_y0) < $tolerance}] macros \
    "u_rx_ram in the south-west corner"
  result [expr {abs([edge u_own_ram0 south] - $core_y0) < $tolerance && [edge u_own_ram0 west] > [edge u_rx_ram east]}] macros \
    "u_own_ram0 on the south edge east of u_rx_ram"
  set own_channel [expr {[edge u_own_ram1 south] - [edge u_own_ram0 north]}]
  result [expr {abs([edge u_own_ram1 west] - [edge u_own_ram0 west]) < $tolerance && $own_channel >= 40.0}] macros \
    [format "own-window pair stacked, facing across %.2f um (40 at least)" $own_channel]
}

# Halos
set halo 20.0
set intruders {}
foreach inst $cells {
  if {![$inst isPlaced]} {
    continue
  }
  set box [box_of $inst]
  dict for {wrapper macro_box} $sram {
    if {[box_distance $box $macro_box] < $halo - 0.01} {
      lappend intruders "[$inst getName] near $wrapper"
    }
  }
}
result [expr {![llength $intruders]}] halos "[llength $intruders] cells within 20 um of an SRAM [lrange $intruders 0 2]"

# Pins
set groups [read_pin_file flow/demod.pins]
set expected {}
foreach group $groups {
  foreach pin [lindex $group 5] {
    lappend expected $pin
  }
}
set signal_pins {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    lappend signal_pins [$bterm getName]
  }
}
result [expr {[lsort $expected] eq [lsort $signal_pins]}] pins "[llength $expected] pins in the pin file, [llength $signal_pins] signal pins on the block"

proc pin_position {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] [[$box getTechLayer] getName]
}

set west_order {}
set south_order {}
foreach group $groups {
  lassign $group edge corner offset pitch layer pins
  set index 0
  set misplaced {}
  foreach pin $pins {
    lassign [pin_position $block $pin] x y pin_layer
    lassign [pin_location $group $index $die_width $die_height] want_x want_y
    if {$edge eq "west"} {
      set along [expr {$x eq "" ? 1e9 : abs($y - $want_y)}]
      set across [expr {$x eq "" ? 1e9 : $x}]
    } else {
      set along [expr {$x eq "" ? 1e9 : abs($x - $want_x)}]
      set across [expr {$x eq "" ? 1e9 : $y}]
    }
    if {$pin_layer ne $layer || $along > 0.05 || $across > 1.0} {
      lappend misplaced $pin
    }
    if {$edge eq "west"} {
      lappend west_order [list $y $pin]
    } else {
      lappend south_order [list $x $pin]
    }
    incr index
  }
  result [expr {![llength $misplaced]}] pins "$edge group from [lindex $pins 0]: [llength $misplaced] pins off their place or layer [lrange $misplaced 0 2]"
}
set west_sorted [lmap entry [lsort -real -index 0 $west_order] {lindex $entry 1}]
set west_wanted [lmap entry $west_order {lindex $entry 1}]
result [expr {$west_sorted eq $west_wanted}] pins "west edge from the south: symbol, own symbol, LLR, each LSB first"
set south_sorted [lmap entry [lsort -real -index 0 $south_order] {lindex $entry 1}]
result [expr {$south_sorted eq [lmap entry $south_order {lindex $entry 1}]}] pins "south edge in the file's order"
if {[dict exists $sram u_own_ram0]} {
  set first_south [lindex [lsort -real -index 0 $south_order] 0 0]
  result [expr {$first_south > [edge u_own_ram0 east] + $halo}] pins [format "south pins start at %.2f um, east of the own-window pair" $first_south]
  set llr_low 1e9
  set llr_high 0
  foreach entry $west_order {
    if {[string match m_llr_* [lindex $entry 1]]} {
      set llr_low [expr {min($llr_low, [lindex $entry 0])}]
      set llr_high [expr {max($llr_high, [lindex $entry 0])}]
    }
  }
  result [expr {$llr_low > [edge u_llr_ram1 north] && $llr_high < [edge u_llr_ram0 south]}] pins \
    [format "LLR pins %.2f to %.2f um, inside the channel mouth" $llr_low $llr_high]
}

# Routing layers
set allowed {Metal1 Metal2 Metal3 Metal4 Metal5}
set high {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    lassign [pin_position $block [$bterm getName]] x y layer
    if {$layer ni $allowed} {
      lappend high [$bterm getName]
    }
  }
}
result [expr {![llength $high]}] layers "signal pins on Metal1 to Metal5 ([llength $high] above)"
set settings {}
foreach script [glob flow/scripts/*.tcl] {
  set file [open $script]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*set_routing_layers\s.*-signal\s+(\S+)-(\S+)} $line -> low top]} {
      lappend settings "[file tail $script]: $low-$top"
      if {$top ne "Metal5" || $low ni $allowed} {
        lappend high $script
      }
    }
  }
  close $file
}
result [expr {[llength $settings] && ![llength $high]}] layers "flow routes signals on [lsort -unique $settings]"
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire getTechLayer] ne "NULL"} {
          dict set supply_layers [[$wire getTechLayer] getName] 1
        }
      }
    }
  }
}
result [expr {![dict exists $supply_layers TopMetal2] && [dict exists $supply_layers TopMetal1] && [dict exists $supply_layers Metal5]}] grid \
  "supply wires on [lsort [dict keys $supply_layers]], none on TopMetal2"

# Register-file region
set region [$block findRegion u_rf]
if {$region eq "NULL"} {
  result 0 region "no u_rf region"
} else {
  set fence [lindex [$region getBoundaries] 0]
  set fence_box [list [um [$fence xMin]] [um [$fence yMin]] [um [$fence xMax]] [um [$fence yMax]]]
  lassign $fence_box fx0 fy0 fx1 fy1
  set fence_area [expr {($fx1 - $fx0) * ($fy1 - $fy0)}]
  result [expr {[$region getRegionType] eq "EXCLUSIVE"}] region "u_rf fence is [$region getRegionType]"
  set group [lindex [$region getGroups] 0]
  set outside {}
  set file_area 0
  set file_cells 0
  set fence_cells_area 0
  foreach inst $cells {
    set name [$inst getName]
    set in_group [expr {[$inst getGroup] ne "NULL" && [[$inst getGroup] getName] eq "u_rf"}]
    lassign [$inst getLocation] x y
    set inside [expr {[um $x] >= $fx0 && [um $x] < $fx1 && [um $y] >= $fy0 && [um $y] < $fy1}]
    set area [expr {[um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
    set buffer [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
    if {[string match u_rf/* $name] && !$buffer} {
      incr file_cells
      set file_area [expr {$file_area + $area}]
      if {!$in_group || !$inside} {
        lappend outside $name
      }
    }
    if {$inside} {
      set fence_cells_area [expr {$fence_cells_area + $area}]
    }
  }
  result [expr {$file_cells > 0 && ![llength $outside]}] region "$file_cells u_rf logic cells, [llength $outside] outside the fence or its group [lrange $outside 0 2]"
  result [expr {$fence_area - $file_area >= 12000.0}] region [format "fence %.0f um2, file cells %.0f um2, room %.0f um2 beyond them (12,000)" $fence_area $file_area [expr {$fence_area - $file_area}]]
  result [expr {$fence_cells_area < $fence_area}] region [format "cells inside the fence %.0f um2, %.0f%% of it" $fence_cells_area [expr {100 * $fence_cells_area / $fence_area}]]
  set free_bottom [expr {[edge u_own_ram1 north] + $halo}]
  set free_top [expr {[edge u_hist_ram south] - $halo}]
  set offset_x [expr {($fx0 + $fx1) / 2 - ($core_x0 + $core_x1) / 2}]
  set offset_y [expr {($fy0 + $fy1) / 2 - ($free_bottom + $free_top) / 2}]
  result [expr {abs($offset_x) < 10 && abs($offset_y) < 10}] region [format "fence centre %.1f, %.1f um from the centre of the free core" $offset_x $offset_y]

  # Lane operand registers
  set far {}
  set lanes {}
  set worst 0
  foreach inst $cells {
    if {[regexp {^u_lane\\?\[(\d+)\\?\]/operand_} [$inst getName] -> lane] && [$inst findITerm CLK] ne "NULL"} {
      dict incr lanes $lane
      set distance [box_distance [box_of $inst] $fence_box]
      set worst [expr {max($worst, $distance)}]
      if {$distance > 200.0} {
        lappend far [$inst getName]
      }
    }
  }
  result [expr {[dict size $lanes] == 8 && ![llength $far]}] lanes [format "%d lanes, %d operand registers, farthest %.1f um from the fence (200), %d beyond" \
    [dict size $lanes] [tcl::mathop::+ 0 {*}[dict values $lanes]] $worst [llength $far]]
}

# Scan
set domain {}
set plain {}
foreach clock {clk_core clk_cfg} {
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    dict set domain [$inst getName] $clock
    if {[$inst findITerm SCD] eq "NULL"} {
      lappend plain [$inst getName]
    }
  }
}
result [expr {![llength $plain]}] scan "[dict size $domain] flops, [llength $plain] without scan [lrange $plain 0 2]"
# Next flop of a chain after a net, or the net itself at the scan output,
# searched through the buffers that repair puts on the shift path
proc next_in_chain {net out_net} {
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set found {}
    set further {}
    foreach net $nets {
      if {$net eq $out_net} {
        lappend found $net
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          lappend found $inst
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              lappend further [$output getNet]
            }
          }
        }
      }
    }
    if {[llength $found]} {
      return $found
    }
    set nets $further
  }
  return {}
}

set chained 0
set sizes {}
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set clocks {}
  set length 0
  set whole 0
  set last ""
  while {$length <= [dict size $domain]} {
    set next [next_in_chain $net $out_net]
    if {[llength $next] != 1} {
      break
    }
    if {$next eq $out_net} {
      set whole [expr {$length > 0}]
      break
    }
    dict set clocks [dict get $domain [$next getName]] 1
    set last $next
    incr length
    set net [[$next findITerm Q] getNet]
  }
set wanted [expr {$chain == 7 ? "clk_cfg" : "clk_core"}]
  set synchronizer [expr {$last ne "" && [first_stage $last]}]
  result [expr {$whole && [dict keys $clocks] eq $wanted && !$synchronizer}] scan \
    "chain $chain: $length flops on [dict keys $clocks] ($wanted), [expr {$whole ? "scan_in to scan_out" : "broken"}][expr {$synchronizer ? ", ends on a synchronizer's first stage" : ""}]"
  if {$chain < 7} {
    lappend sizes $length
  }
  incr chained $length
}
result [expr {$chained == [dict size $domain]}] scan "$chained of [dict size $domain] flops on the chains"
result [expr {[llength $sizes] && [tcl::mathfunc::max {*}$sizes] - [tcl::mathfunc::min {*}$sizes] <= [tcl::mathfunc::max {*}$sizes] / 50 + 1}] scan \
  "clk_core chains of [lsort -unique $sizes] flops"

if {$failures} {
  puts "FLOORPLAN CHECK FAIL: $failures items"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
