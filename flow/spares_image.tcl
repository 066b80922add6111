# Picture of a routed level with its spare cells marked: spare cells red,
# the level's sequential cells yellow where SPARE_IMAGE_REGISTERS is 1, every
# other cell as the viewer draws it. At the top the tiles are drawn from their
# abstract.

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {[info exists ::env(SPARE_IMAGE_LEF)]} { read_lef $::env(SPARE_IMAGE_LEF) }
read_def $::env(SPARE_IMAGE_DEF)

set block [ord::get_db_block]
set die [$block getDieArea]
set spares 0
set registers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match "spare_*" [$inst getName]]} {
    gui::highlight_inst [$inst getName] 4
    incr spares
  } elseif {$::env(SPARE_IMAGE_REGISTERS) && [string match "CORE*" [$master getType]] && [$master isSequential]} {
    gui::highlight_inst [$inst getName] 1
    incr registers
  }
}
if {!$spares} { error "no spare cell in $::env(SPARE_IMAGE_DEF)" }
puts "spares: $spares spare cells, $registers sequential cells marked"

# Hide the supply nets, the fill and the routing so that the cells show
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
foreach layer {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad} {
  gui::set_display_controls "Layers/$layer" visible false
}

set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
puts "die [lindex $area 2] [lindex $area 3] um"
save_image -area $area -width $::env(SPARE_IMAGE_WIDTH) $::env(SPARE_IMAGE)
puts "Wrote $::env(SPARE_IMAGE)"
