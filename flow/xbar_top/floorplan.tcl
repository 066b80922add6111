# Spine top die and core

source [file dirname [info script]]/plan.tcl

# Size the die from the tile, the channels, the spine and the edge strips
set plan [::xbar_top::geometry]
set ::env(DIE_AREA) [dict get $plan die]
set ::env(CORE_AREA) [dict get $plan core]
lassign [dict get $plan die] x0 y0 x1 y1
lassign [dict get $plan tile_size] tile_width tile_height
puts [format "xbar_top: tile %.3f x %.3f um, die %.3f x %.3f um, channel %.3f um" \
  $tile_width $tile_height [expr {$x1 - $x0}] [expr {$y1 - $y0}] [dict get $plan channel]]
