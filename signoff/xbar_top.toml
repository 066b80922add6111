# Sarmiento-XBAR spine top: sign-off configuration

include = "signoff/xbar_top.limits.toml"
design = "designs/xbar_top.json"
patience = 3

[files]
synth = "build/xbar_top/synth/xbar_top.v"
def = "build/xbar_top/final/xbar_top.def"
gds = "build/xbar_top/final/xbar_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/xbar_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xbar_top_shift.sdc"]

# The tile, hardened once and placed eight times
[[macro]]
name = "xbar_tile"
lef = "build/xbar_tile/views/xbar_tile.lef"
gds = "build/xbar_tile/final/xbar_tile.gds"
lib = { slow = "build/xbar_tile/views/xbar_tile_slow.lib", typical = "build/xbar_tile/views/xbar_tile_typical.lib", fast = "build/xbar_tile/views/xbar_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and their chains stitched after the floorplan"
