# Buffers from repair join no group, and a region keeps every other cell
# out, so legalisation would push them far off. Each movable cell that sits
# inside a region joins that region's group ahead of detailed placement.
set block [ord::get_db_block]
set fences {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex [$region getGroups] 0]]
  }
}

# A buffer that repair puts beside a port lies outside the core, so it is
# taken at the nearest point of the core.
set core [$block getCoreArea]
set joined 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - 1)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - 1)}]
  foreach fence $fences {
    lassign $fence x0 y0 x1 y1 group
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      $group addInst $inst
      incr joined
      break
    }
  }
}
utl::info FLW 915 "Region members: $joined cells from repair joined their region's group."
