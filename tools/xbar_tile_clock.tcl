# Clock tree settings of the place-and-route tool

# Bound the tree's skew and its slew at the registers. Without a skew bound the
# tree builder spends skew on data paths.
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -max_skew $::env(TILE_CLOCK_SKEW) -max_slew $::env(TILE_CLOCK_SLEW)]]
