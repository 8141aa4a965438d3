# demod floorplan: outline, macros, pins, scan flops, register-file region and grid

set stage_input 1_synth
source flow/scripts/load.tcl
source flow/scripts/pins.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc std_cell_area {block} {
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  return [expr {double($area) / $dbu / $dbu}]
}

# Macros
set macros {}
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
if {[llength $macros] != 6} {
  error "expected six SRAMs, found [llength $macros]"
}

# Synthesized cell area
set report [open $build/1_synth_stat.txt]
set found [regexp {Chip area for top module '\\demod': ([0-9.]+)} [read $report] -> chip_area]
close $report
if {!$found} {
  error "no top-module area in $build/1_synth_stat.txt"
}
set synth_area [expr {$chip_area - $macro_area}]

# Tie cells and ABC buffers
# Each tied pin gets a tie cell of its own before the buffers go. ABC's area
# script buffers high-fanout nets in synthesis. Those buffers are removed and
# the cell area is counted without them, because repair buffers the placed
# design again.
repair_tie_fanout [lindex [get_lib_pins */sg13g2_tielo/L_LO] 0]
repair_tie_fanout [lindex [get_lib_pins */sg13g2_tiehi/L_HI] 0]
set before [std_cell_area $block]
remove_buffers
set cell_area [expr {$synth_area - ($before - [std_cell_area $block])}]

# Outline
# The outline is fixed at RTL freeze: 53% at 1.6:1 for the cell area of run 8
# after global route (1,390,121 um2 of cells, 405,676 um2 of SRAMs). The
# sizing rule used before the freeze, 35% of growth over the synthesized
# cells, is printed beside it.
set site_width 0.48
set row_height 3.78
set rule_area [expr {(1.35 * $cell_area + $macro_area) / 0.53}]
set core_width 1455.36
set core_height 2332.26
set core_area [expr {$core_width * $core_height}]
puts [format "sizing rule %.0f um2, frozen core %.0f um2" $rule_area $core_area]
set margin_x 10.08
set margin_y 11.34
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "synthesized cells %.0f um2, without ABC buffers %.0f um2, macros %.0f um2" $synth_area $cell_area $macro_area]
puts [format "core %.2f x %.2f um (%.0f um2), die %.2f x %.2f um" $core_width $core_height $core_area $die_width $die_height]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Tracks
# Metal1 to Metal5 follow the cell grid (0.48 across, 0.42 along the rows)
# and not the platform's pitches, which miss the cell pins.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# SRAM placement
# SRAM pins lie on the bottom edge in R0, so R0 faces them south and MX north.
# Input memories sit on the south edge, output memories on the north edge.
proc find_macro {macros wrapper} {
  set found [lsearch -all -inline -regexp [lmap inst $macros {$inst getName}] "(^|/)$wrapper/"]
  if {[llength $found] != 1} {
    error "no single SRAM inside $wrapper: $found"
  }
  return [lindex $found 0]
}

proc macro_size {macros wrapper} {
  set inst [[ord::get_db_block] findInst [find_macro $macros $wrapper]]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc place_sram {macros wrapper x y orientation} {
  place_macro -macro_name [find_macro $macros $wrapper] -location [list $x $y] -orientation $orientation
}

set halo 20.0
set pin_channel 80.0
set core_left $margin_x
set core_bottom $margin_y
set core_top [expr {$margin_y + $core_height}]
lassign [macro_size $macros u_llr_ram0] llr_width sram_height
lassign [macro_size $macros u_rx_ram] rx_width

# North-west stack: the LLR pair on the north edge, facing each other across
# the channel, and the history SRAM under u_llr_ram1.
# The stack stands off the core's west edge by a routing corridor. Flush
# with the edge (runs 14 to 19) the only way from the logic south of the
# stack to the channel and the LLR pins in its mouth ran round the stack's
# east end, 800 um away, and every first global route overflowed (425 to
# 42,071 times, nearly all over the SRAMs); 40.08 um off the edge (run 20)
# it overflowed 158 times. The corridor is a whole number of sites wide.
# DEMOD_STACK_GAP sets another corridor for a trial run.
set stack_gap 120.0
if {[info exists ::env(DEMOD_STACK_GAP)]} {
  set stack_gap $::env(DEMOD_STACK_GAP)
}
set stack_left [expr {$core_left + round($stack_gap / $site_width) * $site_width}]
# The corridor beside the SRAMs is kept free of cells, so that all its
# tracks serve the nets that pass; beside the channel it stays open for the
# LLR output register under its pins. 0 leaves the whole corridor open.
set corridor_blocked 1
if {[info exists ::env(DEMOD_CORRIDOR_BLOCKED)]} {
  set corridor_blocked $::env(DEMOD_CORRIDOR_BLOCKED)
}
set llr0_y [expr {$core_top - $sram_height}]
set llr1_y [expr {$llr0_y - $pin_channel - $sram_height}]
place_sram $macros u_llr_ram0 $stack_left $llr0_y R0
place_sram $macros u_llr_ram1 $stack_left $llr1_y MX

# History SRAM back to back under the west end of u_llr_ram1, pins to the tracker
# The two stand 2.4 um apart. Abutted, the history SRAM's VDD! strip on
# Metal4 (x 299.41 to 302.22 um in its LEF) touched u_llr_ram1's VSS! strip
# (302.12 to 304.93) along their shared edge: sign-off's routing check found
# that VDD to VSS short in run 10, and its DRC found the two SRAMs' n-wells,
# which reach their edges, closer than NW.b1's 1.8 um.
set macro_gap 2.4
set hist_y [expr {$llr1_y - $sram_height - $macro_gap}]
place_sram $macros u_hist_ram $stack_left $hist_y R0
puts [format "north-west stack %.2f um off the core's west edge, corridor %s" \
  [expr {$stack_left - $core_left}] [expr {$corridor_blocked ? "blocked beside the SRAMs" : "open"}]]

# RX buffer in the south-west corner, pins up to the align unit
place_sram $macros u_rx_ram $core_left $core_bottom MX

# Own-window pair beside it, facing each other
set own_x [expr {$core_left + $rx_width + 2 * $halo}]
place_sram $macros u_own_ram0 $own_x $core_bottom MX
place_sram $macros u_own_ram1 $own_x [expr {$core_bottom + $sram_height + $pin_channel}] R0

foreach inst $macros {
  $inst setPlacementStatus FIRM
}

# Halos
# Rows are cut 20 um around every SRAM. The LLR channel gets no blockage
# beyond that, so its SRAM registers can sit under the pins.
cut_rows -halo_width_x $halo -halo_width_y $halo
set margin [expr {round($halo * $dbu)}]
foreach inst $macros {
  odb::dbBox_create $inst $margin $margin $margin $margin
}
if {$corridor_blocked && $stack_left > $core_left} {
  # Two hard placement blockages, beside u_hist_ram and u_llr_ram1 and
  # beside u_llr_ram0, leave the channel's height open.
  set corridor_x1 [expr {round(($stack_left - $halo) * $dbu)}]
  set corridor_x0 [expr {round($core_left * $dbu)}]
  if {$corridor_x1 > $corridor_x0} {
    foreach {y0 y1} [list $hist_y [expr {$llr1_y + $sram_height}] $llr0_y $core_top] {
      odb::dbBlockage_create $block $corridor_x0 [expr {round($y0 * $dbu)}] $corridor_x1 [expr {round($y1 * $dbu)}]
    }
  }
}

# Pins
set pin_groups [read_pin_file flow/demod.pins]
set placed {}
foreach group $pin_groups {
  set layer [lindex $group 4]
  set index 0
  foreach pin [lindex $group 5] {
    if {[$block findBTerm $pin] eq "NULL"} {
      error "pin file names $pin, which demod does not have"
    }
    place_pin -pin_name $pin -layer $layer -location [pin_location $group $index $die_width $die_height] \
      -force_to_die_boundary -placed_status
    lappend placed $pin
    incr index
  }
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
    error "pin file leaves out [$bterm getName]"
  }
}
write_pin_placement $build/demod_pins.tcl -placed_status

# Constraints before scan
check_timing_setup

# Scan flops
# Flops are swapped for their scan twins here, ahead of the grid, because
# scan_replace fails on IHP once the grid is built. The chains are stitched
# after global placement.
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace

# Register-file region
# u_rf gets an exclusive fence at the centre of the free core, holding its
# cells plus 12,000 um2 for the select and data buffers that repair adds.
set rf_area 0
set rf_insts {}
foreach inst [$block getInsts] {
  if {[string match u_rf/* [$inst getName]]} {
    lappend rf_insts $inst
    set master [$inst getMaster]
    set rf_area [expr {$rf_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
if {![llength $rf_insts]} {
  error "no u_rf cells found"
}
# At 0.7 (run 9) the fence ran 80 to 100% full in global routing, and its
# detours cost 3 ns on register-file writes; at 0.55 (run 10) the first route
# needed 13 overflow iterations instead of 32, with 11% less wire.
# DEMOD_FENCE_DENSITY sets another fill of the fence for a trial run.
set fence_density 0.55
if {[info exists ::env(DEMOD_FENCE_DENSITY)]} {
  set fence_density $::env(DEMOD_FENCE_DENSITY)
}
set fence_area [expr {($rf_area + 12000.0) / $fence_density}]
set fence_side [expr {sqrt($fence_area)}]
set free_bottom [expr {$core_bottom + 2 * $sram_height + $pin_channel + $halo}]
set free_top [expr {$hist_y - $halo}]
set centre_x [expr {$core_left + $core_width / 2}]
set centre_y [expr {($free_bottom + $free_top) / 2}]
set fence [list \
  [expr {round(($centre_x - $fence_side / 2) / $site_width) * $site_width}] \
  [expr {round(($centre_y - $fence_side / 2) / $row_height) * $row_height}] \
  [expr {round(($centre_x + $fence_side / 2) / $site_width) * $site_width}] \
  [expr {round(($centre_y + $fence_side / 2) / $row_height) * $row_height}]]
set region [odb::dbRegion_create $block u_rf]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region {*}[lmap value $fence {expr {round($value * $dbu)}}]
set rf_group [odb::dbGroup_create $region u_rf]
foreach inst $rf_insts {
  $rf_group addInst $inst
}
puts [format "u_rf: %d cells, %.0f um2, fence %.2f %.2f %.2f %.2f um (%.0f um2)" [llength $rf_insts] $rf_area {*}$fence $fence_area]

# Lane operand registers
# Each lane's operand register must lie within 200 um of the fence. The lower
# half of the lanes gets a 100 um band along its west edge and the upper half
# one along its east edge. The bands are inclusive, so other logic may use them.
set operands {}
foreach inst [$block getInsts] {
  if {[regexp {^u_lane\\?\[(\d+)\\?\]/operand_} [$inst getName] -> lane] && [$inst findITerm CLK] ne "NULL"} {
    dict lappend operands $lane $inst
  }
}
if {[dict size $operands] < 2} {
  error "operand registers found in [dict size $operands] lanes"
}
set band 100.0
lassign $fence fence_x0 fence_y0 fence_x1 fence_y1
foreach {side x0 x1} [list west [expr {$fence_x0 - $band}] $fence_x0 east $fence_x1 [expr {$fence_x1 + $band}]] {
  set region [odb::dbRegion_create $block lanes_$side]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value [list $x0 $fence_y0 $x1 $fence_y1] {expr {round($value * $dbu)}}]
  dict set lane_groups $side [odb::dbGroup_create $region lanes_$side]
}
dict for {lane insts} $operands {
  set side [expr {$lane < [dict size $operands] / 2 ? "west" : "east"}]
  foreach inst $insts {
    [dict get $lane_groups $side] addInst $inst
  }
}

# Power grid
# Metal1 rails and TopMetal1 straps feed the cells, and the TopMetal1 straps
# carry the block's supply pins. Metal5 straps over each SRAM cross its
# Metal4 supply pins. TopMetal2 is left to the chip.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -orient {R0 MX} -halo {2 2 2 2} -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 20.0 -offset 1.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
pdngen

# Checks
# The grid itself is checked once the cells are placed.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
check_macros $block

write_db $build/2_floorplan.odb
write_sdc -no_timestamp $build/2_floorplan.sdc
