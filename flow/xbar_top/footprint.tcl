# Spine top footprint

# Place the tiles, then the pins behind them, then fence the spine copies.
set hooks [file dirname [info script]]
source $hooks/tiles.tcl
source $hooks/pins.tcl
source $hooks/spine.tcl
