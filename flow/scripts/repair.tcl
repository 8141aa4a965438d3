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
