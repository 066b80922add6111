# Switch tile, layout flow in scan shift

# Repair in the sign-off shift mode, where scan_en is a timed input, so that the
# gated registers and the shift paths get hold repair too.
source [file join [file dirname [file normalize [info script]]] xbar_tile_shift.sdc]
