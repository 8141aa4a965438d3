# Removal of rebuffer chains left by repair_timing

# repair_timing strings dozens of single-load rebuffer cells on some paths
# (33 of them between maxlog and the tracker multiplier in one run), which
# then fail setup themselves, so the chains are taken out again. The cells go
# to the resizer as objects and their count is checked afterwards, because
# remove_buffers strips every buffer in the design when its names match
# nothing, and escaped names such as u_lane\[3\]/rebuffer1 do not match.
proc remove_rebuffer_chains {block} {
  set chained {}
  foreach inst [$block getInsts] {
    if {![string match *rebuffer* [$inst getName]]} {
      continue
    }
    set loads [lmap iterm [[[$inst findITerm X] getNet] getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
    if {[llength $loads] == 1 && [string match *rebuffer* [[lindex $loads 0] getName]]} {
      lappend chained [$inst getName] [[lindex $loads 0] getName]
    }
  }
  set chained [lsort -unique $chained]
  if {[llength $chained]} {
    set cells [lmap name $chained {sta::find_instance $name}]
    if {"NULL" in $cells || "" in $cells} {
      error "rebuffer cells not found by name"
    }
    set before [llength [$block getInsts]]
    rsz::remove_buffers_cmd $cells
    set removed [expr {$before - [llength [$block getInsts]]}]
    if {$removed != [llength $chained]} {
      error "removed $removed buffers for [llength $chained] chained rebuffer cells"
    }
  }
  puts "removed [llength $chained] chained rebuffer cells"
}

# SRAM inputs behind delay cells
# Hold repair put sg13g2_dlygate4sd3_1 cells on SRAM data nets that run to
# both LLR buffers, and their edges reached the macros' 0.6 ns limit, which
# repair_design left alone. A buffer is put between each such delay cell and
# the SRAM pins. It only adds delay on paths that needed more for hold.
proc buffer_sram_delay_cells {block} {
  set count 0
  foreach net [$block getNets] {
    set driver ""
    set sram_pins {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal] && [string match sg13g2_dlygate* [$master getName]]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal] && [$master isBlock]} {
        lappend sram_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
    if {$driver eq "" || ![llength $sram_pins]} {
      continue
    }
    incr count
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -load_pins [get_pins $sram_pins] \
      -buffer_name sram_input_buffer_$count -net_name sram_input_net_$count
  }
  puts "buffered $count SRAM input nets behind delay cells"
}

# Register clock pins far from their clock driver
# The tree builder hangs some registers straight on upper tree nets. In the
# channel between the two LLR SRAMs such a net reaches its registers only
# around the SRAMs' east end, and on run 9 four u_llr registers on a 350 um
# net read 319 ps of clock slew at the typical corner, against 150. Each group
# of registers more than `distance` um from their net's driver gets a copy of
# that driver beside it, at most 8 registers to a copy.
proc buffer_far_clock_sinks {block distance} {
  set units [$block getDbUnitsPerMicron]
  set reach [expr {$distance * $units}]
  set count 0
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set far {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      continue
    }
    lassign [$driver getLocation] dx dy
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK" || [$master getType] ne "CORE"
          || [string match sg13g2_slgcp_* [$master getName]]} {
        continue
      }
      lassign [$inst getLocation] x y
      if {abs($x - $dx) + abs($y - $dy) > $reach} {
        lappend far [list $x $y [string map {\\ {}} [$inst getName]]/CLK $iterm]
      }
    }
    # Groups: registers within 60 um of the group's first one, by x
    set far [lsort -integer -index 0 $far]
    while {[llength $far]} {
      lassign [lindex $far 0] x0 y0
      set group {}
      set rest {}
      foreach sink $far {
        lassign $sink x y
        if {[llength $group] < 8 && abs($x - $x0) + abs($y - $y0) <= 60 * $units} {
          lappend group $sink
        } else {
          lappend rest $sink
        }
      }
      set far $rest
      set cx [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / double([llength $group]) / $units}]
      set cy [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]) / $units}]
      incr count
      incr moved [llength $group]
      insert_buffer -buffer_cell [[$driver getMaster] getName] -net [get_nets -of_objects [get_pins [lindex $group 0 2]]] \
        -load_pins [get_pins [lmap sink $group {lindex $sink 2}]] -location [list $cx $cy] \
        -buffer_name clock_sink_buffer_$count -net_name clock_sink_net_$count
      set new [[lindex $group 0 3] getNet]
      if {$new eq "NULL" || $new eq $net} {
        error "clock buffer not inserted for [lindex $group 0 2]"
      }
      $new setSigType CLOCK
    }
  }
  puts "far clock sinks: $moved registers behind $count new buffers"
}

# SRAM pins far from the rest of their net
# The flow's SRAM Liberty lacks the kit's pin limits (A_DOUT at most 64 fF,
# A_DIN slew at most 0.595 ns at the slow corner and 0.38 ns at the fast
# one), so repair_design leaves such nets alone. On run 10's first ECO round
# sign-off found LLR SRAM outputs driving 98 fF to a gate 330 um along the
# channel, and data inputs at 0.95 ns behind a hold buffer placed south of
# the history SRAM. Each SRAM pin with another pin of its net more than
# `distance` um away gets a buffer beside it: an output's buffer drives all
# its loads, an input's drives that pin alone. Tied inputs are left alone.
proc sram_pin_xy {iterm} {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [[$iterm getInst] getLocation]
}

proc sta_pin_name {iterm} {
  return [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

proc buffer_sram_pins {block distance} {
  set units [$block getDbUnitsPerMicron]
  set reach [expr {$distance * $units}]
  set count 0
  set outputs 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "A_CLK"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      lassign [sram_pin_xy $iterm] px py
      set far 0
      set driver ""
      set loads {}
      foreach other [$net getITerms] {
        if {$other eq $iterm} {
          continue
        }
        if {[$other isOutputSignal]} {
          set driver $other
        } elseif {[$other isInputSignal]} {
          lappend loads $other
        }
        lassign [sram_pin_xy $other] x y
        if {abs($x - $px) + abs($y - $py) > $reach} {
          set far 1
        }
      }
      if {!$far} {
        continue
      }
      set location [list [expr {double($px) / $units}] [expr {double($py) / $units}]]
      set pin [sta_pin_name $iterm]
      if {[$iterm isOutputSignal]} {
        if {![llength $loads]} {
          continue
        }
        incr count
        incr outputs
        insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects [get_pins $pin]] \
          -load_pins [get_pins [lmap load $loads {sta_pin_name $load}]] -location $location \
          -buffer_name sram_pin_buffer_$count -net_name sram_pin_net_$count
      } elseif {[$iterm isInputSignal]} {
        if {$driver eq "" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
          continue
        }
        incr count
        insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects [get_pins $pin]] \
          -load_pins [get_pins $pin] -location $location \
          -buffer_name sram_pin_buffer_$count -net_name sram_pin_net_$count
      }
    }
  }
  puts "SRAM pins far from their nets: $count buffers, $outputs of them on outputs"
}

# Nets over the fanout limit only through antenna diodes
# Sign-off leaves antenna diodes out of the fanout limit of 8, while
# repair_design counts them. On run 10's second ECO round it split such nets
# with sg13g2_buf_1 cells that it timed without wires, and sign-off found
# -1.466 ns through them. These nets are kept from repair_design.
proc diode_fanout_nets {block limit} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set loads 0
    set diodes 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
        incr diodes
      } else {
        incr loads
      }
    }
    if {$diodes && $loads <= $limit && $loads + $diodes > $limit} {
      lappend nets $net
    }
  }
  return $nets
}

# Port registers
# After global placement, each register that drives an output port or takes
# an input port on its D pin, straight, through buffers or through one gate
# that feeds only that pin, is moved to
# `distance` um inside the core edge opposite its pin. The later legalization
# puts it on a row there. Only the register's own wire then counts against
# the port budget, which global placement weighs no higher than any other.
proc buffer_cell {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]}
}

proc port_registers {bterm} {
  set registers {}
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$bterm getIoType] eq "OUTPUT"} {
        if {![$iterm isOutputSignal]} {
          continue
        }
      } elseif {![$iterm isInputSignal]} {
        continue
      }
      if {[buffer_cell $inst]} {
        foreach other [$inst getITerms] {
          if {[$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL" && [$other getNet] ne $net
              && [$other isOutputSignal] != [$iterm isOutputSignal]} {
            lappend nets [$other getNet]
          }
        }
      } elseif {[$master isSequential] && ([$bterm getIoType] eq "OUTPUT" || [[$iterm getMTerm] getName] eq "D")} {
        lappend registers $inst
      } elseif {[$bterm getIoType] eq "INPUT"} {
        # An enable or clear in front of D: a gate whose one load is a D pin
        set outputs [lmap other [$inst getITerms] {expr {[$other isOutputSignal] && [$other getNet] ne "NULL" ? [$other getNet] : [continue]}}]
        if {[llength $outputs] == 1} {
          set loads [lmap other [[lindex $outputs 0] getITerms] {expr {[$other isInputSignal] ? $other : [continue]}}]
          if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] isSequential]
              && [[[lindex $loads 0] getMTerm] getName] eq "D"} {
            lappend registers [[lindex $loads 0] getInst]
          }
        }
      }
    }
  }
  return [lsort -unique $registers]
}

proc place_port_registers {block distance skipped} {
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set inset [expr {round($distance * $units)}]
  set moved 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ni {INPUT OUTPUT}} {
      continue
    }
    set name [$bterm getName]
    if {[llength [lmap pattern $skipped {expr {[string match $pattern $name] ? 1 : [continue]}}]]} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x <= [$core xMin]} {
      set x [expr {[$core xMin] + $inset}]
    } elseif {$y <= [$core yMin]} {
      set y [expr {[$core yMin] + $inset}]
    } else {
      error "port [$bterm getName] is on neither the west nor the south edge"
    }
    foreach inst [port_registers $bterm] {
      if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] ni {PLACED}} {
        continue
      }
      set master [$inst getMaster]
      $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      incr moved
    }
  }
  puts "moved $moved port registers next to their pins"
}

# Nets left over their limits by repair_design
# repair_design plans its buffers on a Steiner tree, which runs straight
# across the SRAMs, while the routed wire goes round them. In both ECO rounds
# of run 12 it counted u_llr/_1332_ as repaired and changed nothing: 394 fF of
# routed wire from below u_hist_ram to the LLR channel, against a tree under
# the limit. Each net that still breaks a slew or capacitance limit gets a
# buffer at the centre of its loads, which then drives them all, or halfway
# to a single load.
# Drivers of slew and capacitance violators, one drive strength up
# A net over a limit gets its driver's next stronger cell of the same
# function (sg13g2_a21oi_1 to sg13g2_a21oi_2), a change that keeps the net's
# pins and route. A driver with no stronger cell, a port or a delay cell is
# left to buffer_electrical_violators. Returns the number of cells resized.
proc upsize_electrical_violators {dont_use} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set report [sta::redirect_string_end]
  set drivers {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin_name]} {
      set pin [get_pins -quiet $pin_name]
      if {![llength $pin]} {
        continue
      }
      set net [get_nets -of_objects $pin]
      set db_net [sta::sta_to_db_net $net]
      if {[$db_net getSigType] ne "SIGNAL" || [$db_net isDoNotTouch]} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set inst [get_cells -of_objects $driver]
        set name [get_full_name $inst]
        if {![dict exists $drivers $name]} {
          dict set drivers $name $inst
        }
      }
    }
  }
  set count 0
  set left {}
  dict for {name inst} $drivers {
    set master [get_property $inst ref_name]
    set out_net [get_full_name [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]]
    if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> base size] || [string match sg13g2_dlygate* $master]} {
      puts "upsize: $name ($master) has no stronger cell"
      lappend left $out_net
      continue
    }
    set stronger ""
    set stronger_size 0
    foreach cell [get_lib_cells -quiet */${base}_*] {
      set cell_name [get_name $cell]
      if {![regexp "^${base}_(\[0-9\]+)\$" $cell_name -> cell_size] || $cell_size <= $size} {
        continue
      }
      set barred 0
      foreach pattern $dont_use {
        if {[string match $pattern $cell_name]} {
          set barred 1
        }
      }
      if {!$barred && ($stronger eq "" || $cell_size < $stronger_size)} {
        set stronger $cell_name
        set stronger_size $cell_size
      }
    }
    if {$stronger eq ""} {
      puts "upsize: $name ($master) has no stronger cell"
      lappend left $out_net
      continue
    }
    replace_cell $inst $stronger
    puts "upsize: $name $master to $stronger"
    incr count
  }
  puts "resized $count drivers of slew or capacitance violators, [llength $left] left to buffer"
  return [list $count $left]
}

proc buffer_electrical_violators {block buffer_cell {extra_nets {}}} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set report [sta::redirect_string_end]
  set nets {}
  foreach name $extra_nets {
    set sta_net [get_nets -quiet $name]
    if {![llength $sta_net]} {
      error "buffer_electrical_violators: no net $name"
    }
    set net [sta::sta_to_db_net $sta_net]
    if {$net ni $nets} {
      lappend nets $net
    }
  }
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin_name]} {
      set pin [get_pins -quiet $pin_name]
      if {[llength $pin]} {
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        if {$net ni $nets} {
          lappend nets $net
        }
      }
    }
  }
  set units [$block getDbUnitsPerMicron]
  set count 0
  foreach net $nets {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} {
      continue
    }
    set name [string map {\\ {}} [$net getName]]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || ![llength $loads]} {
      continue
    }
    set x 0
    set y 0
    foreach iterm $loads {
      lassign [sram_pin_xy $iterm] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    set x [expr {double($x) / [llength $loads]}]
    set y [expr {double($y) / [llength $loads]}]
    if {[llength $loads] == 1} {
      lassign [sram_pin_xy $driver] driver_x driver_y
      set x [expr {($x + $driver_x) / 2}]
      set y [expr {($y + $driver_y) / 2}]
    }
    set x [expr {$x / $units}]
    set y [expr {$y / $units}]
    incr count
    # A delay cell's net is split by another of its kind, so that the path
    # keeps its hold delay: in run 31's second round an sg13g2_buf_4 after
    # hold buffer hold29996 took 0.022 ns of fast hold from the SRAM address
    # path behind it (runs, *Run 32 and release 1.1*).
    set cell $buffer_cell
    set driver_master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_dlygate* $driver_master]} {
      set cell $driver_master
    }
    insert_buffer -net [get_nets $name] -buffer_cell $cell -location [list $x $y] \
      -buffer_name electrical_buffer_$count -net_name electrical_net_$count
    puts "buffered $name ([llength $loads] loads) with $cell at [format {%.1f %.1f} $x $y]"
  }
  puts "buffered $count nets over their slew or capacitance limit"
}

# Shared tie cells
# repair_tie_fanout in the floorplan gives every tied pin a tie cell of its
# own. Most are the RESET_B pins of the flip-flops without a reset, since
# every flip-flop of the kit has one: on run 22 6,009 sg13g2_tiehi and 673
# sg13g2_tielo covered 48,495 um2, 1.4% of the core, and the final design
# stood at 53.6% against the outline's 53%. After global placement the
# loads are binned by location, `bin` um square, and each bin's loads share
# one tie cell for every `max_loads` of them, placed at their centroid; the
# other tie cells and their nets go. Only tie cells with one load pin and no
# port are shared, so the scan outputs' ties, which the chains replace, stay,
# and a tie cell in a placement group shares only within its group.
proc share_tie_cells {block master max_loads bin} {
  set dbu [$block getDbUnitsPerMicron]
  set bins [dict create]
  set before 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    incr before
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    if {$output eq ""} {
      error "tie cell [$inst getName] has no output pin"
    }
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    set loads [lsearch -all -inline -not -exact [$net getITerms] $output]
    if {[llength $loads] != 1} {
      continue
    }
    lassign [[[lindex $loads 0] getInst] getLocation] x y
    # A tie cell in the register-file group shares only with others there
    set group [$inst getGroup]
    set key [list [expr {int($x / ($bin * $dbu))}] [expr {int($y / ($bin * $dbu))}] [expr {$group eq "NULL" ? "" : [$group getName]}]]
    dict lappend bins $key [list $inst $net [lindex $loads 0] $x $y]
  }
  set removed 0
  dict for {key entries} $bins {
    for {set first 0} {$first < [llength $entries]} {incr first $max_loads} {
      set group [lrange $entries $first [expr {$first + $max_loads - 1}]]
      lassign [lindex $group 0] kept kept_net
      set sum_x 0
      set sum_y 0
      foreach entry $group {
        lassign $entry inst net load x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        if {$inst eq $kept} {
          continue
        }
        $load disconnect
        $load connect $kept_net
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
      }
      $kept setLocation [expr {round($sum_x / [llength $group])}] [expr {round($sum_y / [llength $group])}]
      $kept setPlacementStatus PLACED
    }
  }
  puts "shared $master: $before cells, $removed removed, at most $max_loads loads each within $bin um bins"
  return $removed
}
