# Scan shift mode beside the functional one

# Add the shift mode with a scene at each corner, so that repair closes hold on
# the shift paths as well
read_sdc -mode shift $::env(TILE_SHIFT_SDC)
foreach corner $::env(CORNERS) {
  define_scene shift_$corner -mode shift -liberty $::env([string toupper $corner]_LIB_FILES)
}

# Give the new scenes the platform's wire values and the clock layer's
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(TILE_CLOCK_LAYER)
set_mode func
puts "Timing scenes: [lmap scene [sta::scenes] { $scene name }]"
