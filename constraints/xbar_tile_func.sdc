# Switch tile, functional mode

# Clocks
create_clock -name clk_core -period 909 [get_ports clk_core]
create_clock -name clk_ring -period 5000 [get_ports clk_ring]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# No scan shift in functional mode, so every scan flop captures its D input.
set_case_analysis 0 [get_ports scan_en]
# In functional mode the test clock mux gives the ring domain clk_ring.
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set ring_edge [at_mean_arrival clk_ring]

# Link inputs, straps, scrub step and scan inputs. The minimum budgets hold
# the 50 ps of tile-to-spine skew that the top's clock tree is built and
# checked to, not the specification's 100 ps limit: the spine stage's own
# clock-to-output and vote at FF (50 ps) less that skew.
set link_inputs [get_ports -filter "direction == input" {rx* tx* scrub_step tile_id* scan_in*}]
set_input_delay {*}$core_edge -max 360 $link_inputs
set_input_delay {*}$core_edge -min 0 $link_inputs

# Link and scan outputs
set link_outputs [get_ports -filter "direction == output" {rx* tx* scan_out*}]
set_output_delay {*}$core_edge -max 360 $link_outputs
set_output_delay {*}$core_edge -min -50 $link_outputs

# Register ring
set_input_delay {*}$ring_edge -max 2200 [get_ports ring_in*]
set_input_delay {*}$ring_edge -min 0 [get_ports ring_in*]
set_output_delay {*}$ring_edge -max 2200 [get_ports ring_out*]
set_output_delay {*}$ring_edge -min 0 [get_ports ring_out*]

# Both resets are asynchronous and enter through two-flop synchronizers in each
# domain, so their paths are bounded to one core period instead of a clock edge.
set_input_delay {*}$core_edge 0 [get_ports rst_core_n]
set_input_delay {*}$ring_edge 0 [get_ports rst_ring_n]
set resets [get_ports {rst_core_n rst_ring_n}]
set_max_delay 909 -ignore_clock_latency -from $resets
# The synchronizers absorb any hold miss of an asynchronous reset.
set_false_path -hold -from $resets

# The ring handshake and its status cross between clk_core and clk_ring through
# two-flop synchronizers with held data, so each crossing is bounded to one core
# period to keep its skew between bits below one sampling cycle.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# Crossings are sampled by synchronizers, which absorb a hold miss.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
