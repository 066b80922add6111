# Spine top wire values

source $::env(PLATFORM_DIR)/setRC.tcl

# Give M8 and M9 the extraction rules' resistance, in kohm/um. The platform
# leaves them without one, which stops any analysis of the grid above M7.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
