# Register-file fence membership

# New buffers join no group, so before each legalization every ungrouped cell
# that lies inside the u_rf fence is added to its group. Otherwise the
# legalizer pushes the file's repair and clock buffers out of the fence.
proc join_region {block} {
  set region [$block findRegion u_rf]
  set group [lindex [$region getGroups] 0]
  set box [lindex [$region getBoundaries] 0]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      $group addInst $inst
      incr joined
    }
  }
  puts "joined $joined cells to the u_rf region"
}
