# Scan chains stitched by location

# Chains 0 to 6 share the clk_core flops evenly and chain 7 holds the clk_cfg
# flops, so no chain mixes clocks. Each chain runs in a serpentine through
# 50 um bands of the core, which keeps the shift wiring short. A chain never
# ends on the first stage of a synchronizer, which the crossing check rejects.
proc stitch_scan_chains {block} {
  set band [expr {50 * [$block getDbUnitsPerMicron]}]
  set chains {}
  foreach {clock count} {clk_core 7 clk_cfg 1} {
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {[$inst findITerm SCD] ne "NULL"} {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        lappend flops [list $row [expr {$row % 2 ? -$x : $x}] $inst]
      }
    }
    set flops [lmap flop [lsort -integer -index 0 [lsort -integer -index 1 $flops]] {lindex $flop 2}]
    set size [expr {([llength $flops] + $count - 1) / $count}]
    for {set part 0} {$part < $count} {incr part} {
      lappend chains [lrange $flops [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    }
  }

  set scan_enable [[$block findBTerm scan_en] getNet]
  set index 0
  foreach chain $chains {
    if {![llength $chain]} {
      error "scan chain $index is empty"
    }
    set chain [move_synchronizer_stage $chain]
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $chain {
      foreach pin {SCE SCD} {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne "NULL"} {
          $iterm disconnect
        }
      }
      [$inst findITerm SCE] connect $scan_enable
      [$inst findITerm SCD] connect $previous
      set previous [[$inst findITerm Q] getNet]
    }
    connect_scan_out $block [$block findBTerm "scan_out\[$index\]"] $previous
    puts "scan chain $index: [llength $chain] flops"
    incr index
  }
}

# What drives a net, past buffers and inverters: {port NAME}, {cell INST} or nothing
proc net_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$driver getMaster] getName]]} {
      return [list cell $driver]
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return {}
}

proc clock_of {inst} {
  get_full_name [lindex [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name==CLK"] clocks] 0]
}

# A flop is the first stage of a synchronizer when its data comes straight
# from a flop of another clock, or its reset straight from a reset pin.
proc first_stage {inst} {
  lassign [net_source [[$inst findITerm D] getNet]] kind source
  if {$kind eq "cell" && [$source findITerm CLK] ne "NULL" && [clock_of $source] ne [clock_of $inst]} {
    return 1
  }
  lassign [net_source [[$inst findITerm RESET_B] getNet]] kind source
  return [expr {$kind eq "port"}]
}

# The last flop of the chain that is no first stage moves to its end.
proc move_synchronizer_stage {chain} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {![first_stage [lindex $chain $index]]} {
      set last [lindex $chain $index]
      return [concat [lreplace $chain $index $index] [list $last]]
    }
  }
  error "scan chain holds only synchronizer first stages"
}

# The RTL ties each scan output low until the chains exist. The tie goes, and
# the port is joined to the net of the last Q.
proc connect_scan_out {block bterm net} {
  set old [$bterm getNet]
  foreach iterm [$old getITerms] {
    set inst [$iterm getInst]
    if {[llength [$old getITerms]] == 1 && [[$inst getMaster] getName] eq "sg13g2_tielo"} {
      odb::dbInst_destroy $inst
    } else {
      error "[$bterm getName] is driven by [$inst getName], not by a tie cell"
    }
  }
  $bterm connect $net
  odb::dbNet_destroy $old
}
