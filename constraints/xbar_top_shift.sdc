# Spine top, scan shift mode

# Times are in ps and loads in fF, the units of the ASAP7 libraries.

# Hold test mode high, so the ring domain shifts on clk_core through the clock mux
set_case_analysis 1 [get_ports test_mode]

# clocks
# The ring clock is kept at the shift rate because the tiles' ring pins are
# still timed against their clk_ring pin in their views.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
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

# every data port, clk_core
# scan_en is timed here rather than held at 1, so that its tree to the scan
# flops, the clock gates and the tiles' pins is checked. Held, it would also
# close the timer's rising edge through every clock gate.
set data_inputs [get_ports {ag*_rx_valid ag*_rx_flit[*] ag*_tx_credit host_req_valid host_req_write host_req_node[*] host_req_addr[*] host_req_wdata[*] scan_en test_mode scan_in[*]}]
set_input_delay {*}$core -max 2000 $data_inputs
set_input_delay {*}$core -min 0 $data_inputs

set data_outputs [get_ports {ag*_tx_valid ag*_tx_flit[*] ag*_rx_credit host_req_ready host_rsp_valid host_rsp_err host_rsp_rdata[*] scan_out[*]}]
set_output_delay {*}$core -max 2000 $data_outputs
set_output_delay {*}$core -min 0 $data_outputs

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
# Only the tiles' ring pins still see clk_ring in shift, against the ring
# master, which shifts on clk_core. Bound them as in function.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# Bound the ring-to-core paths the same way
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# Cut hold from core to ring, which has no phase relation
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
# Cut hold from ring to core, which has no phase relation
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
