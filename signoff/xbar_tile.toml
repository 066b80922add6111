# Sarmiento-XBAR switch tile: sign-off configuration

include = "signoff/xbar_tile.limits.toml"
design = "designs/xbar_tile.json"

[files]
synth = "build/xbar_tile/synth/xbar_tile.v"
def = "build/xbar_tile/final/xbar_tile.def"
gds = "build/xbar_tile/final/xbar_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/xbar_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xbar_tile_shift.sdc"]

# Link inputs, with the spine flops adjacent. The minimum is the spine stage's own
# clock-to-output and vote at FF less the 100 ps tile-to-spine skew.
[[timing.port]]
name = ["rx*_valid", "rx*_flit", "tx*_credit", "scrub_step", "tile_id"]
modes = ["func"]
input_ns = [-0.05, 0.36]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Link outputs into the spine stage
[[timing.port]]
name = ["tx*_valid", "tx*_flit", "rx*_credit"]
modes = ["func"]
output_ns = [-0.10, 0.36]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Register ring, registered at the pins on both sides
[[timing.port]]
name = ["ring_in", "ring_out"]
modes = ["func"]
input_ns = [0.0, 2.2]
output_ns = [0.0, 2.2]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Every other port in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Every port in scan shift, against the 10 ns shift clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and their chains stitched after the floorplan"
