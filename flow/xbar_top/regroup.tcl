# New cells into the copy band they stand in

# Repair and tree cells join no group. One that stands inside a copy band
# joins that band's group, so that legalization leaves it beside its loads
# instead of pushing it out of the band.
set block [ord::get_db_block]
set bands {}
foreach region [$block getRegions] {
  if {[$region getRegionType] ne "EXCLUSIVE"} continue
  foreach box [$region getBoundaries] {
    lappend bands [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex [$region getGroups] 0]]
  }
}

set joined 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach band $bands {
    lassign $band x0 y0 x1 y1 group
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      $group addInst $inst
      incr joined
      break
    }
  }
}
puts "xbar_top: $joined new cells joined the copy band they stand in"

# Before the clock tree only, legalize and anneal for wire length and timing
# alone. The aim of room for routes reads the grid's M7 straps over the tiles,
# so any change of the grid placed the whole spine anew. The repairs behind
# the tree and on the global routes source this file too, after setting
# clock_tree_built.
if {![info exists ::clock_tree_built]} {
  detailed_placement
  improve_placement -max_displacement $::env(DPO_MAX_DISPLACEMENT) -skip_routability
}
