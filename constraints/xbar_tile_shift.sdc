# Switch tile, scan shift mode

# Clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
# clk_ring reaches no register in shift, where the test clock mux selects
# clk_core. It is defined so that its port is a clock and not an open input.
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The test clock mux clocks the ring domain from clk_core, so every chain shifts
# on one clock and clk_ring reaches no register.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]

# Every data port. scan_en is timed here rather than held at 1, so that its tree
# to the scan flops and the clock gates is checked. Held, it would also close the
# timer's rising edge through every clock gate and leave the gated registers untimed.
set data_inputs [get_ports -filter "direction == input" {rx* tx* scrub_step tile_id* ring_in* scan_in* scan_en}]
set_input_delay {*}$core_edge -max 2000 $data_inputs
set_input_delay {*}$core_edge -min 0 $data_inputs
set_output_delay {*}$core_edge -max 2000 [all_outputs]
set_output_delay {*}$core_edge -min 0 [all_outputs]

# Both resets are asynchronous and enter through two-flop synchronizers, so
# their paths are bounded to one core period instead of a clock edge.
set resets [get_ports {rst_core_n rst_ring_n}]
set_input_delay {*}$core_edge 0 $resets
set_max_delay 909 -ignore_clock_latency -from $resets
# The synchronizers absorb any hold miss of an asynchronous reset.
set_false_path -hold -from $resets
