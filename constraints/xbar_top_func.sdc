# Spine top, functional mode

# Times are in ps and loads in fF, the units of the ASAP7 libraries.

# Hold the test controls low. Shift enable and test mode are static in
# function, so this cuts the scan paths and selects clk_ring for the ring domain.
set_case_analysis 0 [get_ports scan_en]
# See above: test mode is low in function
set_case_analysis 0 [get_ports test_mode]

# clocks
create_clock -name clk_core -period 909 [get_ports clk_core]
create_clock -name clk_ring -period 5000 [get_ports clk_ring]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ring [at_mean_arrival clk_ring]

# agent links, clk_core
set agent_inputs [get_ports {ag*_rx_valid ag*_rx_flit[*] ag*_tx_credit}]
set_input_delay {*}$core -max 360 $agent_inputs
set_input_delay {*}$core -min 0 $agent_inputs

set agent_outputs [get_ports {ag*_tx_valid ag*_tx_flit[*]}]
set_output_delay {*}$core -max 360 $agent_outputs
set_output_delay {*}$core -min 0 $agent_outputs

# The agent spends a returned credit in the cycle it arrives, so it leaves the
# credit as much time as a tile has for the same path.
set agent_credits [get_ports ag*_rx_credit]
set_output_delay {*}$core -max 549 $agent_credits
set_output_delay {*}$core -min 0 $agent_credits

# test pins, clk_core
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core -max 360 $test_inputs
set_input_delay {*}$core -min 0 $test_inputs

set test_outputs [get_ports scan_out[*]]
set_output_delay {*}$core -max 360 $test_outputs
set_output_delay {*}$core -min 0 $test_outputs

# host port, clk_ring
set host_inputs [get_ports {host_req_valid host_req_write host_req_node[*] host_req_addr[*] host_req_wdata[*]}]
set_input_delay {*}$ring -max 2200 $host_inputs
set_input_delay {*}$ring -min 0 $host_inputs

set host_outputs [get_ports {host_req_ready host_rsp_valid host_rsp_err host_rsp_rdata[*]}]
set_output_delay {*}$ring -max 2200 $host_outputs
set_output_delay {*}$ring -min 0 $host_outputs

# asynchronous resets
set reset_ports [get_ports {rst_core_n rst_ring_n}]
set tile_resets [get_pins {u_tile*/rst_core_n u_tile*/rst_ring_n}]

# Bound the reset pins to one core period. They are asynchronous and reach
# only two-stage synchronizers, in the top and inside each tile.
set_max_delay 909 -ignore_clock_latency -from $reset_ports
# Cut hold from the reset pins, whose edges have no clock relation
set_false_path -hold -from $reset_ports
# Bound the tiles' reset pins, which the tiles synchronize themselves
set_max_delay 909 -ignore_clock_latency -to $tile_resets

# clock domain crossings
# The clocks are asynchronous. Every crossing ends in a two-stage synchronizer
# or in a word held stable behind a four-phase handshake, so it is bounded to
# one core period without clock latency.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# Bound the ring-to-core crossings the same way
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# Cut hold from core to ring, which has no phase relation
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
# Cut hold from ring to core, which has no phase relation
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
