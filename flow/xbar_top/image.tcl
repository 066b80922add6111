# Top picture: placed (every layer hidden) or routed (supply nets hidden)

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(TOP_TILE_LEF)
read_def $::env(TOP_DEF)

# Placed: hide the metal, whose straps cover the cells. Routed: hide the
# supply nets, so that the signal and clock wires show over the cells. The
# viewer marks each port with a triangle outside the die, on the port's layer
# colour; along the agent edges they merge into bands past the die, which no
# shape of the layout holds, so the markers are left out.
set options [list -display_option {{Shape Types/Pins} false}]
if {[info exists ::env(TOP_IMAGE_ROUTED)]} {
  foreach kind {Power Ground} {
    lappend options -display_option [list Nets/$kind false]
  }
} else {
  foreach layer {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad} {
    lappend options -display_option [list Layers/$layer false]
  }
}
save_image -width $::env(TOP_IMAGE_WIDTH) {*}$options $::env(TOP_IMAGE)
puts "Wrote $::env(TOP_IMAGE)"
