# Sarmiento-XBAR switch tile: limits of the specification

kind = "block"
kit = "asap7"

# Ceiling at twice the planned 27,000 cells
cells = 54000

[limits]
# The tile's share of the 3% static drop is 1.0% at 1.25 times power-virus power.
# Static drop scales with current, so the limit at power-virus power is 1.0 / 1.25.
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

# Each port sustains one 64-bit payload per cycle: 70.4 Gb/s at 1.1 GHz.
# FIGURE port_gbps is printed by the workload run, for the slowest port.
[[goal]]
figure = "bench_port_gbps"
min = 70.0

# Port register to port register without contention.
# FIGURE latency_cycles is printed only by runs without contention.
[[goal]]
figure = "bench_max_latency_cycles"
max = 5

# Outline at RTL freeze: 2.5 to 1 at 52% of the frozen netlist's cell area,
# 137.5 x 55.0 um, held within 1%
[[goal]]
figure = "die_area_um2"
min = 7490
max = 7645
