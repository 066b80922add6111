# New cells into the fence they stand in

# Repair adds cells that join no group, near the loads they serve. A new cell
# that stands inside an exclusive fence joins that fence's group, so that
# legalization keeps it where repair put it. Joining the fence of its driver
# instead dragged buffers on nets between the copies up to 94 um back into the
# driving copy. Cells outside every fence stay free.
set block [ord::get_db_block]
set fences {}
foreach region [$block getRegions] {
  if {[$region getRegionType] ne "EXCLUSIVE"} continue
  foreach box [$region getBoundaries] {
    lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex [$region getGroups] 0]]
  }
}

set joined 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach fence $fences {
    lassign $fence x0 y0 x1 y1 group
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      $group addInst $inst
      incr joined
      break
    }
  }
}
puts "New cells joined to the fences they stand in: $joined"
