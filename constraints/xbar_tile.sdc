# Switch tile, layout flow

# Place and repair in the functional mode. scan_en stays held at 0 here, so
# that the placer neither times nor buffers it: its tree is built by location
# once the chains are stitched.
source [file join [file dirname [file normalize [info script]]] xbar_tile_func.sdc]
