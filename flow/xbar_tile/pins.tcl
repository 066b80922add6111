# Tile pins

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set layer [[$block getTech] findLayer $::env(TILE_PIN_LAYER)]
set tracks [lsort -integer [[$block findTrackGrid $layer] getGridX]]

# Keep the pins off the tracks that the grid's straps cover on the pin layer
set keepout [expr {[$layer getSpacing] + [$layer getWidth]}]
set blocked {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $layer} {
        lappend blocked [list [expr {[$box xMin] - $keepout}] [expr {[$box xMax] + $keepout}]]
      }
    }
  }
}
set free {}
foreach x $tracks {
  set open 1
  foreach span $blocked {
    if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
      set open 0
      break
    }
  }
  if {$open} { lappend free $x }
}

# Spread ports evenly over the free tracks between x0 and x1, west to east
proc spread {ports x0 x1 y} {
  upvar free free micron micron
  set slots {}
  foreach x $free {
    if {$x >= $x0 && $x <= $x1} { lappend slots $x }
  }
  set count [llength $ports]
  if {$count > [llength $slots]} {
    utl::error FLW 920 "[llength $slots] free tracks for $count pins at x [expr {$x0 / $micron}] um."
  }
  set step [expr {double([llength $slots]) / $count}]
  for {set i 0} {$i < $count} {incr i} {
    set x [lindex $slots [expr {int(($i + 0.5) * $step)}]]
    place_pin -pin_name [lindex $ports $i] -layer $::env(TILE_PIN_LAYER) \
      -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
      -force_to_die_boundary
  }
}

# Ports of one bus, lowest bit first
proc bus {name} {
  upvar block block
  if {[$block findBTerm $name] ne "NULL"} { return [list $name] }
  set bits {}
  foreach bterm [$block getBTerms] {
    set bit [$bterm getName]
    if {[string first "$name\[" $bit] == 0 && [regexp {\[(\d+)\]$} $bit -> index]} {
      lappend bits [list $index $bit]
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

# Spine edge, north at R0: ports 0 to 3 from the west end, scrub_step
# between ports 1 and 2. Within a port the outputs run west to east and the
# inputs back, so that a tile at R180 across the spine meets each bit face to
# face.
set width [expr {[$die xMax] - [$die xMin]}]
set quarter [expr {$width / 4.0}]
set spine {}
for {set port 0} {$port < 4} {incr port} {
  set x0 [expr {[$die xMin] + $port * $quarter}]
  set x1 [expr {$x0 + $quarter}]
  if {$port == 1} { set x1 [expr {$x1 - $micron}] }
  if {$port == 2} { set x0 [expr {$x0 + $micron}] }
  set ports [concat [bus tx${port}_valid] [bus tx${port}_flit] [bus tx${port}_credit] \
    [bus rx${port}_credit] [lreverse [bus rx${port}_flit]] [bus rx${port}_valid]]
  spread $ports $x0 $x1 [$die yMax]
  lappend spine {*}$ports
}
set middle [expr {[$die xMin] + $width / 2}]
spread [bus scrub_step] [expr {$middle - $micron}] [expr {$middle + $micron}] [$die yMax]
lappend spine scrub_step

# Back edge, south at R0: the ring enters at the west end and leaves at the
# east end in mirrored bit order, which joins neighbours without crossings at
# R0 and R180. Clocks enter at the middle, between resets, straps and scan.
set ring_width [expr {$width * 0.35}]
spread [lreverse [bus ring_in]] [$die xMin] [expr {[$die xMin] + $ring_width}] [$die yMin]
spread [bus ring_out] [expr {[$die xMax] - $ring_width}] [$die xMax] [$die yMin]
set others {}
set clocks {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name in $spine || [string match ring_* $name]} continue
  if {[string match clk_* $name]} {
    lappend clocks $name
  } else {
    lappend others $name
  }
}
set others [lsort -dictionary $others]
set half [expr {[llength $others] / 2}]
set back [concat [lrange $others 0 $half-1] [lsort $clocks] [lrange $others $half end]]
spread $back [expr {[$die xMin] + $ring_width}] [expr {[$die xMax] - $ring_width}] [$die yMin]

# Refuse a port that no rule above placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 921 "Port [$bterm getName] has no place on the tile's edges."
  }
}
