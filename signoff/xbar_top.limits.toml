# Sarmiento-XBAR spine top: limits of the specification

kind = "block"
kit = "asap7"

# Ceiling at twice the planned 14,000 cells of the top's own
cells = 28000

[limits]
# The top's share of the 3% static drop is 2.0% at 1.25 times power-virus power.
# Static drop scales with current, so the limit at power-virus power is 2.0 / 1.25.
ir_drop_pct = 1.6

[routing]
top_layer = "M7"

[timing]
# Clock crossings and asynchronous inputs are bounded to one core period
max_delay_ns = 0.909

# Core clock, 1.1 GHz
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

# Register ring, 200 MHz, asynchronous to the core
[[timing.clock]]
name = ["clk_ring"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# Scan shift, 100 MHz on the core clock pin
[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# The ring clock in shift, where the SDC defines it
[[timing.clock]]
name = ["clk_ring"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]
optional = true

# Credits returned to the agents leave each agent as long as a tile has to spend a credit
# in the cycle it arrives (909 ps less the tile's 360 ps input delay), for full rate
[[timing.port]]
name = ["ag*_rx_credit"]
modes = ["func"]
output_ns = [0.0, 0.549]
load_ff = 5.0

# Agent links, with the agents' link flops adjacent to the pins
[[timing.port]]
name = ["ag*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Host port of the register ring
[[timing.port]]
name = ["host_*"]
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

# Each agent port sustains one 64-bit payload per cycle: 70.4 Gb/s at 1.1 GHz.
# FIGURE port_gbps is printed by the power-virus workload run, for the slowest port.
[[goal]]
figure = "bench_port_gbps"
min = 70.0
