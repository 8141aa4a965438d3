# Pin file reader for the floorplan and its check

# Returns one list a group: edge corner offset pitch layer {pins}
proc read_pin_file {path} {
  set groups {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[llength $line] < 6} {
      error "$path: group needs edge, corner, offset, pitch, layer and pins: $line"
    }
    lassign $line edge corner offset pitch layer
    if {!([edge_corner_valid $edge $corner] && [string is double -strict $offset] && [string is double -strict $pitch])} {
      error "$path: unreadable group: $line"
    }
    set pins {}
    foreach word [lrange $line 5 end] {
      if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> name first last]} {
        set step [expr {$last >= $first ? 1 : -1}]
        for {set bit $first} {$bit != $last + $step} {incr bit $step} {
          lappend pins "$name\[$bit\]"
        }
      } else {
        lappend pins $word
      }
    }
    lappend groups [list $edge $corner $offset $pitch $layer $pins]
  }
  close $file
  return $groups
}

proc edge_corner_valid {edge corner} {
  expr {($edge eq "west" && $corner in {south north}) || ($edge eq "south" && $corner in {west east})}
}

# Location of pin number index of a group on a die of the given size, in um
proc pin_location {group index die_width die_height} {
  lassign $group edge corner offset pitch
  set along [expr {$offset + $index * $pitch}]
  switch -- $edge/$corner {
    west/south {return [list 0 $along]}
    west/north {return [list 0 [expr {$die_height - $offset + $index * $pitch}]]}
    south/west {return [list $along 0]}
    south/east {return [list [expr {$die_width - $offset + $index * $pitch}] 0]}
  }
}
