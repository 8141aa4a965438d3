# Bad inputs for the placement checks: an overlapping SRAM and a supply pin off its net.
# Run from the project root: DEMOD_BUILD=build/demod openroad -exit tests/flow/bad_macro_supply.tcl
set stage_input 3_place
source flow/scripts/load.tcl
set block [ord::get_db_block]
set ram [$block findInst u_align/u_own_ram1/u_macro]
set other [$block findInst u_align/u_own_ram0/u_macro]
lassign [$other getLocation] x y

# SRAM onto its neighbour
$ram setPlacementStatus PLACED
$ram setLocation $x [expr {$y + 20000}]
if {[catch {check_macros $block} message]} {
  puts "BAD MACRO CAUGHT: $message"
} else {
  error "overlapping SRAM not caught"
}

# Clean design
$ram setLocation $x [expr {$y + 198780}]
global_connect
if {[catch {check_supplies $block} message]} {
  error "clean design failed: $message"
} else {
  puts "GOOD DESIGN PASSED"
}

# Supply pin off its net
set hist [$block findInst u_tracker/u_hist_ram/u_macro]
foreach iterm [$hist getITerms] {
  if {[[$iterm getMTerm] getName] eq "VDD!"} {
    $iterm disconnect
  }
}
if {[catch {check_supplies $block} message]} {
  puts "BAD SUPPLY CAUGHT: $message"
} else {
  error "unconnected supply pin not caught"
}
