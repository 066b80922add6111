# Sarmiento-XBAR switch tile: modes, budgets, crossings and power of every build

[[mode]]
name = "func"
sdc = ["constraints/xbar_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xbar_tile_shift.sdc"]

# Link inputs, with the spine flops adjacent. The minimum is the spine stage's own
# clock-to-output and vote at FF (50 ps) less the 50 ps of tile-to-spine skew
# that the top's clock tree holds.
[[timing.port]]
name = ["rx*_valid", "rx*_flit", "tx*_credit", "scrub_step", "tile_id"]
modes = ["func"]
input_ns = [0.0, 0.36]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Link outputs into the spine stage. The minimum allows for the 50 ps of
# tile-to-spine skew that the top's clock tree holds.
[[timing.port]]
name = ["tx*_valid", "tx*_flit", "rx*_credit"]
modes = ["func"]
output_ns = [-0.05, 0.36]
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

# Resets, each sampled by triplicated two-stage synchronizers in its domains
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.u_sync0.stage1", "u_core_reset_sync.u_sync1.stage1", "u_core_reset_sync.u_sync2.stage1"]
modes = ["func", "shift"]
reason = "the core reset enters through the triplicated core reset synchronizer, which clk_core clocks in both modes"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_ring_core.u_reset_sync.u_sync0.stage1", "u_ring_core.u_reset_sync.u_sync1.stage1", "u_ring_core.u_reset_sync.u_sync2.stage1", "u_ring_node.u_reset_sync.u_sync0.stage1", "u_ring_node.u_reset_sync.u_sync1.stage1", "u_ring_node.u_reset_sync.u_sync2.stage1"]
modes = ["func", "shift"]
reason = "the ring reset enters the ring node and the core side of the handshake through triplicated synchronizers; in shift the test clock mux clocks them from clk_core"

# Ring handshake: request and mismatch flags into clk_core, acknowledge into clk_ring
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_node.disagree"]
reason = "the request level and the ring node's mismatch flags are sampled by two-stage synchronizers in the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_core.u_copy0.ack", "u_ring_core.u_copy1.ack", "u_ring_core.u_copy2.ack"]
to = ["u_ring_node.u_ack_sync0.stage1", "u_ring_node.u_ack_sync1.stage1", "u_ring_node.u_ack_sync2.stage1"]
reason = "each copy's acknowledge level is sampled by a two-stage synchronizer of its own in the ring domain, and the three are voted behind the synchronizers"

# Held data, stable while the handshake level that qualifies it is up
[[crossing]]
scheme = "qualified"
from = ["u_ring_node.frame"]
to = ["u_ring_core.u_copy0.held", "u_ring_core.u_copy1.held", "u_ring_core.u_copy2.held"]
reason = "the ring node holds the frame while its request is up, and the core side loads it only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_core.u_copy0.read_data", "u_ring_core.u_copy1.read_data", "u_ring_core.u_copy2.read_data", "u_ring_core.u_copy0.error", "u_ring_core.u_copy1.error", "u_ring_core.u_copy2.error"]
to = ["u_ring_node.frame", "u_ring_node.held_error"]
reason = "read data and error status are held while the acknowledge is up, and the ring node takes them only after the synchronized acknowledge"

# Straps and test
[[crossing]]
scheme = "static"
from = ["tile_id"]
reason = "tile_id is a strap tied at the top and never changes while the tile runs"

[[crossing]]
scheme = "other"
from = ["u_ring_node.*"]
to = ["scan_out"]
reason = "the ring domain's scan chain ends at a scan_out port, which shifts only in test_mode, where clk_core clocks the ring domain"

# Power and drop over the workload run's 2,000 measured cycles, in which every
# port streams, and not over its reset, fill and drain
[power]
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
