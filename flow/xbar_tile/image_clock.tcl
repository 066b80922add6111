# Tile clock tree picture

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $::env(TILE_DEF)

set block [ord::get_db_block]
set die [$block getDieArea]

# Mark the sinks green, the clock gates yellow and the buffers and the test
# clock mux red, from the pins on every clock net
set marked [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  dict incr marked nets
  foreach term [$net getITerms] {
    set inst [$term getInst]
    set cell [[$inst getMaster] getName]
    if {[string match ICG* $cell]} {
      set kind gates
      set group 1
    } elseif {[$term isOutputSignal]} {
      set kind drivers
      set group 4
    } elseif {[string match SDF* $cell]} {
      set kind sinks
      set group 0
    } else {
      continue
    }
    if {[dict exists $marked seen [$inst getName]]} continue
    dict set marked seen [$inst getName] 1
    gui::highlight_inst [$inst getName] $group
    dict incr marked $kind
  }
}
foreach kind {nets drivers gates sinks} {
  if {![dict exists $marked $kind]} {
    error "no clock $kind found"
  }
  puts "clock $kind: [dict get $marked $kind]"
}

# Show the clock nets alone over the marked cells
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Instances/*" visible false

set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width $::env(TILE_IMAGE_WIDTH) $::env(TILE_IMAGE)
puts "Wrote $::env(TILE_IMAGE)"
