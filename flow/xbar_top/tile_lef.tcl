# Tile abstract for the top

# Copy the tile's LEF with its obstructions cut back to the outline. The
# abstract blocks every used layer over the bounding box of all the tile's
# shapes, whose implant layers reach 23 nm below the outline, so the M5
# obstruction covers the back edge's pins and shuts them in.
lassign $argv source target
set channel [open $source]
set lines [split [read $channel] \n]
close $channel

set width ""
set height ""
set in_obstruction 0
set clipped 0
set output {}
foreach line $lines {
  if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
    lappend output $line
    continue
  }
  if {[regexp {^\s*OBS\s*$} $line]} { set in_obstruction 1 }
  if {$in_obstruction && [regexp {^\s*END\s*$} $line]} { set in_obstruction 0 }
  if {$in_obstruction && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$} $line -> lead x0 y0 x1 y1 tail]} {
    if {$width eq ""} { error "tile_lef: no SIZE before the obstructions in $source" }
    set box [list [expr {max($x0, 0)}] [expr {max($y0, 0)}] [expr {min($x1, $width)}] [expr {min($y1, $height)}]]
    if {$box ne [list $x0 $y0 $x1 $y1]} { incr clipped }
    set line "$lead[join $box { }]$tail"
  }
  lappend output $line
}
if {$width eq ""} { error "tile_lef: $source has no SIZE" }

file mkdir [file dirname $target]
set channel [open $target.new w]
puts -nonewline $channel [join $output \n]
close $channel
file rename -force $target.new $target
puts "tile_lef: $clipped obstructions cut back to the outline $width x $height um in $target"
