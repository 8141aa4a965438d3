# demod hand-off views of one corner: Liberty, SPEF and, at the slow corner, abstract LEF and netlist
#
# Each corner is written in a session of its own. With both corners loaded the
# fast timing model gets the slow corner's clock-to-output delays.

set ::clock_tree_built 1
set build $::env(DEMOD_BUILD)
set corner $::env(VIEW_CORNER)
set views $build/views
file mkdir $views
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
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Parasitics
# The OpenRCX rules hold the kit's nominal corner. The view of each corner
# carries sign-off's factor for maximum or minimum RC in its capacitance unit.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $views/demod_${corner}_nominal.spef
set factor [dict get {slow 1.12 fast 0.88} $corner]
exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $factor PF/" $views/demod_${corner}_nominal.spef > $views/demod_$corner.spef
if {[catch {exec grep -q -x "\\*C_UNIT $factor PF" $views/demod_$corner.spef}]} {
  error "demod_$corner.spef has no scaled capacitance unit"
}
file delete $views/demod_${corner}_nominal.spef

# The timer does not see what extract_parasitics found until the SPEF is
# read, and without it the model was timed with no wires (run 12).
read_spef $views/demod_$corner.spef

# Timing model in functional mode
# The model is written from a copy of the functional SDC without its
# set_driving_cell and set_load lines, which stand for the chip around the
# block. write_timing_model counts the port's driving cell into every arc, the
# clock port's too (20 ps of clock-to-output on a single flip-flop at the slow
# corner, measured with sta), and set_drive and set_input_transition after it
# do not take it away. The output load stays in the measured delay as well:
# with set_load 0.010 on the outputs, m_llr_tdata[0] read 3.334 ns at 1 fF
# (run 25's views) against 3.284 ns without it, and the chip's load comes on
# top of either at the chip level.
set ::env(SIGNOFF_MODE) func
set sdc [open flow/constraints/demod_func.sdc]
set lines [split [read $sdc] "\n"]
close $sdc
foreach command {set_driving_cell set_load} {
  set kept [lsearch -all -inline -not -regexp $lines "^\\s*$command\\M"]
  if {[llength $lines] - [llength $kept] != 1} {
    error "expected one $command line in demod_func.sdc, found [expr {[llength $lines] - [llength $kept]}]"
  }
  set lines $kept
}
set sdc [open $views/demod_func_model.sdc w]
puts -nonewline $sdc [join $lines "\n"]
close $sdc
read_sdc $views/demod_func_model.sdc
read_sdc flow/constraints/demod_scan.sdc
set_propagated_clock [all_clocks]
# The model's setup and hold arcs are nominal: view_margins.tcl gives them
# the block's derates and writes demod_$corner.lib.
write_timing_model -library_name demod_$corner $views/demod_${corner}_model.lib

if {$corner eq "slow"} {
  # lef_antenna.py adds the pins' antenna areas and writes demod.lef.
  write_abstract_lef -bloat_occupied_layers $views/demod_abstract.lef
  write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $views/demod.v
}
