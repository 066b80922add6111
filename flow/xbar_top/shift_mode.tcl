# Scan shift mode beside the functional one

# Add the shift mode with a scene at each corner, so that repair closes hold
# on the chains as well
read_sdc -mode shift $::env(TOP_SHIFT_SDC)
foreach corner $::env(CORNERS) {
  define_scene shift_$corner -mode shift -liberty $::env([string toupper $corner]_LIB_FILES)
}

# Give the new scenes the flow's wire values and the clock layer's
source $::env(LAYER_PARASITICS_FILE)
set_wire_rc -clock -layer $::env(TOP_CLOCK_LAYER)
set_mode func
puts "xbar_top: timing scenes [lmap scene [sta::scenes] { $scene name }]"
