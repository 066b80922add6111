# Sarmiento-XBAR spine top: sign-off configuration

include = "signoff/xbar_top.limits.toml"
design = "designs/xbar_top.json"
patience = 10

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

# Upsets in one copy of every tile while traffic runs at the agent ports. The
# bench strikes FIFO slots through their clock gates, because the flattened
# mutant build keeps the names of kit cell instances only.
[[extra_bench]]
top = "xbar_upset_fabric_tb"
files = ["tb/xbar_ref_model.sv", "tb/xbar_tb_link.sv", "tb/xbar_upset_fabric_tb.sv"]
plusargs = [
  "+test=fabric_round0",
  "+test=fabric_round1",
  "+test=fabric_round2",
  "+test=fabric_round3",
  "+test=fabric_round4",
  "+test=fabric_round5",
]

# The tile, hardened once and placed eight times. The top is built and signed
# off on one snapshot of the routed tile's views and GDS as the tile delivers
# them (see flow/xbar_top.mk).
[[macro]]
name = "xbar_tile"
lef = "build/xbar_top/tile/routed/xbar_tile.lef"
gds = "build/xbar_top/tile/routed/xbar_tile.gds"
lib = { slow = "build/xbar_top/tile/routed/xbar_tile_slow.lib", typical = "build/xbar_top/tile/routed/xbar_tile_typical.lib", fast = "build/xbar_top/tile/routed/xbar_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0, "u_tile*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and their chains stitched after the floorplan; each top chain starts on a spine flop at the west end, which drives the tiles' first scan_in pins where the RTL wires the ports, and the tiles read those pins only in shift"

# Resets: raw pins into the top's triplicated synchronizers and the tiles' own
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ring_n"]
to = ["u_tile*.rst_core_n", "u_tile*.rst_ring_n"]
modes = ["func", "shift"]
reason = "each tile takes its reset pins into triplicated two-stage synchronizers of its own, which the tile's own crossing check verifies"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.u_sync0.stage1", "u_core_reset_sync.u_sync1.stage1", "u_core_reset_sync.u_sync2.stage1"]
modes = ["func", "shift"]
reason = "the core reset enters through the triplicated core reset synchronizer, which clk_core clocks in both modes"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_ring_reset_sync.u_sync0.stage1", "u_ring_reset_sync.u_sync1.stage1", "u_ring_reset_sync.u_sync2.stage1", "u_ring_reset_core_sync.u_sync0.stage1", "u_ring_reset_core_sync.u_sync1.stage1", "u_ring_reset_core_sync.u_sync2.stage1"]
modes = ["func", "shift"]
reason = "the ring reset enters the ring domain and the core side of the top registers through triplicated synchronizers; in shift the test clock mux clocks the ring domain from clk_core"

# Top register handshake: request into clk_core, acknowledge into clk_ring
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_master.local_request"]
to = ["u_top_registers.u_request_sync0.stage1", "u_top_registers.u_request_sync1.stage1", "u_top_registers.u_request_sync2.stage1"]
reason = "the ring master's request level is sampled by three two-stage synchronizers in the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_top_registers.u_copy0.handshake", "u_top_registers.u_copy1.handshake", "u_top_registers.u_copy2.handshake"]
to = ["u_ring_master.u_ack_sync0.stage1", "u_ring_master.u_ack_sync1.stage1", "u_ring_master.u_ack_sync2.stage1"]
reason = "each copy's acknowledge level is a plain register output, sampled by its own two-stage synchronizer in the ring domain"

# Held request and response, stable while the level that qualifies them is up
[[crossing]]
scheme = "qualified"
from = ["u_ring_master.local_addr", "u_ring_master.local_parity", "u_ring_master.local_wdata", "u_ring_master.local_write"]
to = ["u_top_registers.u_copy0.config_state", "u_top_registers.u_copy0.handshake", "u_top_registers.u_copy1.config_state", "u_top_registers.u_copy1.handshake", "u_top_registers.u_copy2.config_state", "u_top_registers.u_copy2.handshake"]
reason = "the ring master holds the request fields while its request is up, and the core side acts on them only in the cycle that the synchronized request starts"

[[crossing]]
scheme = "qualified"
from = ["u_top_registers.u_copy0.handshake", "u_top_registers.u_copy1.handshake", "u_top_registers.u_copy2.handshake"]
to = ["u_ring_master.host_rsp_rdata", "u_ring_master.host_rsp_err"]
reason = "the core side holds the response while its acknowledge is up, and the ring master takes it only after the synchronized acknowledge"

# Scan order inside each tile
[[crossing]]
scheme = "other"
from = ["u_tile*.scan_out"]
to = ["u_tile*.scan_in"]
reason = "each tile's ring-domain chain ends at its scan_out pin and the next chain starts at its scan_in pin; the path shifts only in test_mode, where clk_core clocks the ring domain"

# Ring and scan pins of the tiles in shift. test_mode clocks each tile's ring
# domain from clk_core through its test clock mux, but the tile's timing view,
# written in the functional mode, refers these pins to clk_ring. The paths are
# clk_core to clk_core in shift, and the flat shift timing (make flat-timing)
# times them through the tiles' own netlists.
[[crossing]]
scheme = "other"
from = ["u_ring_master.*"]
to = ["u_tile*.ring_in", "u_tile*.scan_in"]
modes = ["shift"]
reason = "in shift the tiles' ring domains run on clk_core through their test clock muxes, which the tiles' functional timing view cannot show; the flat shift timing times these paths on clk_core"

[[crossing]]
scheme = "other"
from = ["u_tile*.ring_out"]
to = ["u_ring_master.*"]
modes = ["shift"]
reason = "in shift the tiles' ring domains run on clk_core through their test clock muxes, which the tiles' functional timing view cannot show; the flat shift timing times these paths on clk_core"

# Each rail is fed only at the M9 points under its own bumps' pads. The points
# are generated by flow/xbar_top/bumps.tcl into flow/xbar_top/power_sources.toml
# ('make top-power-sources') and copied here. Power and drop are taken over
# the workload run's 2,000 measured cycles, in which every port streams, and
# not over its reset, fill, drain and counter reads.
[power]
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
sources.VDD = [
  ["M9", 18.115, 16.774],
  ["M9", 18.115, 23.441],
  ["M9", 18.115, 30.108],
  ["M9", 24.782, 16.774],
  ["M9", 24.782, 23.441],
  ["M9", 24.782, 30.108],
  ["M9", 31.449, 16.774],
  ["M9", 31.449, 23.441],
  ["M9", 31.449, 30.108],
  ["M9", 118.120, 16.774],
  ["M9", 118.120, 23.441],
  ["M9", 118.120, 30.108],
  ["M9", 124.787, 16.774],
  ["M9", 124.787, 23.441],
  ["M9", 124.787, 30.108],
  ["M9", 131.454, 16.774],
  ["M9", 131.454, 23.441],
  ["M9", 131.454, 30.108],
  ["M9", 218.125, 16.774],
  ["M9", 218.125, 23.441],
  ["M9", 218.125, 30.108],
  ["M9", 224.792, 16.774],
  ["M9", 224.792, 23.441],
  ["M9", 224.792, 30.108],
  ["M9", 231.459, 16.774],
  ["M9", 231.459, 23.441],
  ["M9", 231.459, 30.108],
  ["M9", 318.130, 16.774],
  ["M9", 318.130, 23.441],
  ["M9", 318.130, 30.108],
  ["M9", 324.797, 16.774],
  ["M9", 324.797, 23.441],
  ["M9", 324.797, 30.108],
  ["M9", 331.464, 16.774],
  ["M9", 331.464, 23.441],
  ["M9", 331.464, 30.108],
  ["M9", 418.135, 16.774],
  ["M9", 418.135, 23.441],
  ["M9", 418.135, 30.108],
  ["M9", 424.802, 16.774],
  ["M9", 424.802, 23.441],
  ["M9", 424.802, 30.108],
  ["M9", 431.469, 16.774],
  ["M9", 431.469, 23.441],
  ["M9", 431.469, 30.108],
  ["M9", 518.140, 16.774],
  ["M9", 518.140, 23.441],
  ["M9", 518.140, 30.108],
  ["M9", 524.807, 16.774],
  ["M9", 524.807, 23.441],
  ["M9", 524.807, 30.108],
  ["M9", 531.474, 16.774],
  ["M9", 531.474, 23.441],
  ["M9", 531.474, 30.108],
  ["M9", 71.451, 70.110],
  ["M9", 71.451, 76.777],
  ["M9", 78.118, 70.110],
  ["M9", 78.118, 76.777],
  ["M9", 171.456, 70.110],
  ["M9", 171.456, 76.777],
  ["M9", 178.123, 70.110],
  ["M9", 178.123, 76.777],
  ["M9", 271.461, 70.110],
  ["M9", 271.461, 76.777],
  ["M9", 278.128, 70.110],
  ["M9", 278.128, 76.777],
  ["M9", 371.466, 70.110],
  ["M9", 371.466, 76.777],
  ["M9", 378.133, 70.110],
  ["M9", 378.133, 76.777],
  ["M9", 471.471, 70.110],
  ["M9", 471.471, 76.777],
  ["M9", 478.138, 70.110],
  ["M9", 478.138, 76.777],
  ["M9", 571.476, 70.110],
  ["M9", 571.476, 76.777],
  ["M9", 578.143, 70.110],
  ["M9", 578.143, 76.777],
  ["M9", 18.115, 116.779],
  ["M9", 18.115, 123.446],
  ["M9", 18.115, 130.113],
  ["M9", 24.782, 116.779],
  ["M9", 24.782, 123.446],
  ["M9", 24.782, 130.113],
  ["M9", 31.449, 116.779],
  ["M9", 31.449, 123.446],
  ["M9", 31.449, 130.113],
  ["M9", 118.120, 116.779],
  ["M9", 118.120, 123.446],
  ["M9", 118.120, 130.113],
  ["M9", 124.787, 116.779],
  ["M9", 124.787, 123.446],
  ["M9", 124.787, 130.113],
  ["M9", 131.454, 116.779],
  ["M9", 131.454, 123.446],
  ["M9", 131.454, 130.113],
  ["M9", 218.125, 116.779],
  ["M9", 218.125, 123.446],
  ["M9", 218.125, 130.113],
  ["M9", 224.792, 116.779],
  ["M9", 224.792, 123.446],
  ["M9", 224.792, 130.113],
  ["M9", 231.459, 116.779],
  ["M9", 231.459, 123.446],
  ["M9", 231.459, 130.113],
  ["M9", 318.130, 116.779],
  ["M9", 318.130, 123.446],
  ["M9", 318.130, 130.113],
  ["M9", 324.797, 116.779],
  ["M9", 324.797, 123.446],
  ["M9", 324.797, 130.113],
  ["M9", 331.464, 116.779],
  ["M9", 331.464, 123.446],
  ["M9", 331.464, 130.113],
  ["M9", 418.135, 116.779],
  ["M9", 418.135, 123.446],
  ["M9", 418.135, 130.113],
  ["M9", 424.802, 116.779],
  ["M9", 424.802, 123.446],
  ["M9", 424.802, 130.113],
  ["M9", 431.469, 116.779],
  ["M9", 431.469, 123.446],
  ["M9", 431.469, 130.113],
  ["M9", 518.140, 116.779],
  ["M9", 518.140, 123.446],
  ["M9", 518.140, 130.113],
  ["M9", 524.807, 116.779],
  ["M9", 524.807, 123.446],
  ["M9", 524.807, 130.113],
  ["M9", 531.474, 116.779],
  ["M9", 531.474, 123.446],
  ["M9", 531.474, 130.113],
]
sources.VSS = [
  ["M9", 68.117, 20.107],
  ["M9", 68.117, 26.774],
  ["M9", 74.784, 20.107],
  ["M9", 74.784, 26.774],
  ["M9", 81.451, 20.107],
  ["M9", 81.451, 26.774],
  ["M9", 168.122, 20.107],
  ["M9", 168.122, 26.774],
  ["M9", 174.789, 20.107],
  ["M9", 174.789, 26.774],
  ["M9", 181.456, 20.107],
  ["M9", 181.456, 26.774],
  ["M9", 268.127, 20.107],
  ["M9", 268.127, 26.774],
  ["M9", 274.794, 20.107],
  ["M9", 274.794, 26.774],
  ["M9", 281.461, 20.107],
  ["M9", 281.461, 26.774],
  ["M9", 368.132, 20.107],
  ["M9", 368.132, 26.774],
  ["M9", 374.799, 20.107],
  ["M9", 374.799, 26.774],
  ["M9", 381.466, 20.107],
  ["M9", 381.466, 26.774],
  ["M9", 468.137, 20.107],
  ["M9", 468.137, 26.774],
  ["M9", 474.804, 20.107],
  ["M9", 474.804, 26.774],
  ["M9", 481.471, 20.107],
  ["M9", 481.471, 26.774],
  ["M9", 568.142, 20.107],
  ["M9", 568.142, 26.774],
  ["M9", 574.809, 20.107],
  ["M9", 574.809, 26.774],
  ["M9", 581.476, 20.107],
  ["M9", 581.476, 26.774],
  ["M9", 21.448, 66.776],
  ["M9", 21.448, 73.443],
  ["M9", 21.448, 80.110],
  ["M9", 28.115, 66.776],
  ["M9", 28.115, 73.443],
  ["M9", 28.115, 80.110],
  ["M9", 121.453, 66.776],
  ["M9", 121.453, 73.443],
  ["M9", 121.453, 80.110],
  ["M9", 128.120, 66.776],
  ["M9", 128.120, 73.443],
  ["M9", 128.120, 80.110],
  ["M9", 221.458, 66.776],
  ["M9", 221.458, 73.443],
  ["M9", 221.458, 80.110],
  ["M9", 228.125, 66.776],
  ["M9", 228.125, 73.443],
  ["M9", 228.125, 80.110],
  ["M9", 321.463, 66.776],
  ["M9", 321.463, 73.443],
  ["M9", 321.463, 80.110],
  ["M9", 328.130, 66.776],
  ["M9", 328.130, 73.443],
  ["M9", 328.130, 80.110],
  ["M9", 421.468, 66.776],
  ["M9", 421.468, 73.443],
  ["M9", 421.468, 80.110],
  ["M9", 428.135, 66.776],
  ["M9", 428.135, 73.443],
  ["M9", 428.135, 80.110],
  ["M9", 521.473, 66.776],
  ["M9", 521.473, 73.443],
  ["M9", 521.473, 80.110],
  ["M9", 528.140, 66.776],
  ["M9", 528.140, 73.443],
  ["M9", 528.140, 80.110],
  ["M9", 68.117, 120.112],
  ["M9", 68.117, 126.779],
  ["M9", 74.784, 120.112],
  ["M9", 74.784, 126.779],
  ["M9", 81.451, 120.112],
  ["M9", 81.451, 126.779],
  ["M9", 168.122, 120.112],
  ["M9", 168.122, 126.779],
  ["M9", 174.789, 120.112],
  ["M9", 174.789, 126.779],
  ["M9", 181.456, 120.112],
  ["M9", 181.456, 126.779],
  ["M9", 268.127, 120.112],
  ["M9", 268.127, 126.779],
  ["M9", 274.794, 120.112],
  ["M9", 274.794, 126.779],
  ["M9", 281.461, 120.112],
  ["M9", 281.461, 126.779],
  ["M9", 368.132, 120.112],
  ["M9", 368.132, 126.779],
  ["M9", 374.799, 120.112],
  ["M9", 374.799, 126.779],
  ["M9", 381.466, 120.112],
  ["M9", 381.466, 126.779],
  ["M9", 468.137, 120.112],
  ["M9", 468.137, 126.779],
  ["M9", 474.804, 120.112],
  ["M9", 474.804, 126.779],
  ["M9", 481.471, 120.112],
  ["M9", 481.471, 126.779],
  ["M9", 568.142, 120.112],
  ["M9", 568.142, 126.779],
  ["M9", 574.809, 120.112],
  ["M9", 574.809, 126.779],
  ["M9", 581.476, 120.112],
  ["M9", 581.476, 126.779],
]
