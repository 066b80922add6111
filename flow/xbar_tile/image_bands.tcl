# Tile bands picture

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $::env(TILE_DEF)

set block [ord::get_db_block]
set die [$block getDieArea]
set strip_bottom [[[$block findRegion copy0_fifo0] getBoundaries] yMax]

# Colour each cell by the fence it belongs to, and the cells above copy 0's
# FIFO fences as the pin strip. Cells outside every fence elsewhere stay grey.
set colour {back 0 copy0 1 copy1 2 copy2 3 strip 4 copy0_fifo 5 copy1_fifo 6 copy2_fifo 7}
set count [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    regsub {(_fifo|back)\d$} [$group getName] {\1} band
  } elseif {[lindex [$inst getLocation] 1] >= $strip_bottom} {
    set band strip
  } else {
    continue
  }
  gui::highlight_inst [$inst getName] [dict get $colour $band]
  dict incr count $band
}
foreach band [dict keys $colour] {
  if {![dict exists $count $band]} {
    error "no cells in band $band"
  }
  puts "band $band: [dict get $count $band] cells"
}

# Hide the supply nets and the fill so that cells and signal wires show
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false

set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width $::env(TILE_IMAGE_WIDTH) $::env(TILE_IMAGE)
puts "Wrote $::env(TILE_IMAGE)"
