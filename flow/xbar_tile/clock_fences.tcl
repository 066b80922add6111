# Clock buffers out of the pin strip

# The tree builder puts its buffers where they are legal, which is outside the
# exclusive fences, so the leaves of copy 0's FIFOs stand in the pin strip.
# Give each clock buffer in the strip the fence of most of the registers that
# it drives, and legalize, so that the strip holds no clock cell.
set block [ord::get_db_block]
set core [$block getCoreArea]
set strip_bottom [$core yMin]
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] { set strip_bottom [expr {max($strip_bottom, [$box yMax])}] }
}

set joined 0
set left 0
foreach inst [$block getInsts] {
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$inst getGroup] ne "NULL"} continue
  set net [$output getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  if {[[$inst getBBox] yMax] <= $strip_bottom} continue
  set votes {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set group [[$iterm getInst] getGroup]
    if {$group ne "NULL"} { dict incr votes $group }
  }
  if {![dict size $votes]} {
    incr left
    continue
  }
  set group [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
  $group addInst $inst
  incr joined
}
puts "Clock buffers moved from the pin strip into their registers' fences: $joined, left: $left"
detailed_placement
