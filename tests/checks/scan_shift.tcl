# Chain lengths and gate netlist of a placed database, for the scan shift bench
#
# Run from the project root: SCAN_ODB=... SCAN_OUT=... openroad -exit tests/checks/scan_shift.tcl

set odb $::env(SCAN_ODB)
set out $::env(SCAN_OUT)
set ::env(DEMOD_BUILD) [file dirname $odb]
set stage_input [file rootname [file tail $odb]]
source flow/scripts/load.tcl

set block [ord::get_db_block]

# Cells that repair may put on a shift path
proc is_repeater {inst} {
  regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
  string match sg13g2_inv* [[$inst getMaster] getName]
}

# Next stage of a chain after a net: {flop INST PARITY} for a scan input,
# {port NAME PARITY} for the chain's scan output. Buffers and inverters are
# followed breadth first, and PARITY counts the inverters passed modulo 2.
proc next_stages {net out_net} {
  set frontier [list [list $net 0]]
  set seen {}
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set found {}
    set further {}
    foreach entry $frontier {
      lassign $entry net parity
      if {[dict exists $seen [$net getId]]} {
        continue
      }
      dict set seen [$net getId] 1
      if {$net eq $out_net} {
        lappend found [list port [$net getName] $parity]
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          lappend found [list flop $inst $parity]
        } elseif {[is_repeater $inst]} {
          set next_parity [expr {$parity ^ [is_inverter $inst]}]
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend further [list [$output getNet] $next_parity]
            }
          }
        }
      }
    }
    if {[llength $found]} {
      return $found
    }
    set frontier $further
  }
  return {}
}

# Flops with a scan input
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
puts "$scan_flops scan flops in [file tail $odb]"

# Trace every chain
set chains {}
set problems {}
for {set chain 0} {$chain < 8} {incr chain} {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL" || [$in_port getNet] eq "NULL" || [$out_port getNet] eq "NULL"} {
    lappend problems "chain $chain has no scan_in or scan_out net"
    continue
  }
  set net [$in_port getNet]
  set out_net [$out_port getNet]
  set length 0
  set parity 0
  set complete 0
  while {$length <= $scan_flops} {
    set next [next_stages $net $out_net]
    if {[llength $next] != 1} {
      set names [lmap stage $next {expr {[lindex $stage 0] eq "flop" ? [[lindex $stage 1] getName] : [lindex $stage 1]}}]
      lappend problems "chain $chain after $length flops: net [$net getName] leads to [llength $next] scan inputs ([lrange $names 0 3])"
      break
    }
    lassign [lindex $next 0] kind stage stage_parity
    set parity [expr {$parity ^ $stage_parity}]
    if {$kind eq "port"} {
      set complete 1
      break
    }
    incr length
    set net [[$stage findITerm Q] getNet]
  }
  if {$complete} {
    puts "scan chain $chain: $length flops, [expr {$parity ? "inverting" : "non-inverting"}]"
    lappend chains [list $chain $length $parity]
  }
}

set chained [tcl::mathop::+ 0 {*}[lmap entry $chains {lindex $entry 1}]]
if {![llength $problems] && $chained != $scan_flops} {
  lappend problems "$chained of $scan_flops scan flops on the chains"
}
if {[llength $problems]} {
  foreach problem $problems {
    puts "CHECK FAIL scan trace: $problem"
  }
  exit 1
}

# Chain table for the bench: chain, flops, inversion
set file [open $out/chains.txt w]
foreach entry $chains {
  puts $file [join $entry " "]
}
close $file

# Supply pins stay out, so the netlist matches the cell models.
write_verilog $out/demod.v
