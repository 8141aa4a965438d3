# Libraries, database and constraints of one stage

set build $::env(DEMOD_BUILD)
source $build/views.tcl

# Corners
define_corners slow fast
foreach lib $SLOW_LIB_FILES {
  read_liberty -corner slow $lib
}
foreach lib $FAST_LIB_FILES {
  read_liberty -corner fast $lib
}

read_db $build/$stage_input.odb

# Constraints
# OpenSTA only warns about a name that matches nothing, so the warnings are
# caught here and the stage stops on them.
set sdc_folder flow/constraints
if {[info exists ::env(DEMOD_SDC_FOLDER)]} {
  set sdc_folder $::env(DEMOD_SDC_FOLDER)
}
set sdc_files [list $sdc_folder/demod_func.sdc $sdc_folder/demod_scan.sdc]
sta::redirect_string_begin
set sdc_failed [catch {
  foreach sdc $sdc_files {
    read_sdc $sdc
  }
} sdc_error]
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
if {$sdc_failed} {
  error $sdc_error
}
if {[regexp {WARNING STA-\d+\] [^\n]*(not found|no valid objects)} $sdc_messages]} {
  error "constraints name objects that do not exist"
}

# Parasitics estimate and cells barred from repair
set rc_scale {slow 1.12 fast 0.88}
source flow/scripts/wire_rc.tcl
set_dont_use $DONT_USE_CELLS

# Extracted parasitics at each corner
# OpenRCX writes the kit's nominal corner. Each corner reads a copy whose
# capacitance unit carries sign-off's factor for maximum or minimum RC. The
# constraints are read again after it, because the port budgets count from
# the mean clock arrival at the time they are read: on run 12 the LLR ports
# read 0.030 ns better than at sign-off when they were not.
proc read_corner_spef {spef} {
  foreach {corner factor} $::rc_scale {
    set scaled "[file rootname $spef]_$corner.spef"
    exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $factor PF/" $spef > $scaled
    set file [open $scaled]
    set header [read $file 4000]
    close $file
    if {![string match "*\n\*C_UNIT $factor PF\n*" $header]} {
      error "$spef has no nominal capacitance unit to scale"
    }
    read_spef -corner $corner $scaled
  }
  foreach sdc $::sdc_files {
    read_sdc $sdc
  }
}

# Constraint completeness
# Every finding of check_setup stops the stage. An input without an input
# delay passes only if a set_max_delay bounds its paths, as for the resets.
proc check_timing_setup {} {
  sta::redirect_string_begin
  check_setup -verbose
  set report [sta::redirect_string_end]
  puts -nonewline $report
  set problems {}
  set finding ""
  foreach line [split $report "\n"] {
    if {[regexp {^Warning: (.*)$} $line -> finding]} {
      if {![string match "*missing set_input_delay*" $finding]} {
        lappend problems $finding
      }
    } elseif {[string match "*missing set_input_delay*" $finding] && [string trim $line] ne ""} {
      set port [string trim $line]
      if {![llength [find_timing_paths -from [get_ports $port] -path_delay max]]} {
        lappend problems "$port has no input delay and no bound"
      }
    }
  }
  if {[llength $problems]} {
    error "check_setup: [join $problems {; }]"
  }
}

# Supply connections
# check_power_grid only follows the shapes of a net, so a cell whose supply pin
# is on no net, or on the wrong one, is caught here.
proc check_supplies {block} {
  set unconnected 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr unconnected
        if {$unconnected <= 10} {
          puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
      }
    }
  }
  if {$unconnected} {
    error "$unconnected supply pins unconnected"
  }
}

# Macro legality
proc check_macros {block} {
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set placed {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      error "$name is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "$name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX}} {
      error "$name is rotated ([$inst getOrient])"
    }
    foreach other $placed {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "$name overlaps [$other getName]"
      }
    }
    lappend placed $inst
  }
}
