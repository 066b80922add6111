# Agent and host input hold budgets at the fast corner

# Sign-off times hold with the fast corner alone, so its port budgets count
# from the register nearest the fast corner's mean arrival. With both corners
# loaded, the constraints take the register nearest the mean at both, which
# arrived 8.8 ps earlier at FF on release 1.3's top, and repair padded every
# agent input by that much more than sign-off asks (runs/hold-trim.rst). The
# flow's sessions therefore name the fast corner's register for the minimum
# input delays of these ports. The maximum delays keep the constraints' own.
set hold_ports {ag*_rx_valid ag*_rx_flit[*] ag*_tx_credit}
set host_ports {host_req_valid host_req_write host_req_node[*] host_req_addr[*] host_req_wdata[*]}
foreach {mode clock ports} [list func clk_core $hold_ports func clk_ring $host_ports shift clk_core [concat $hold_ports $host_ports]] {
  set_mode $mode
  set found [::clock_arrival::sinks $clock]
  set scene [lsearch -inline -glob [dict keys $found] *fast]
  if {$scene eq ""} { utl::error FLW 950 "No fast scene among [dict keys $found] in mode $mode." }
  set pins [dict get $found $scene]
  set mean [::clock_arrival::mean $pins]
  set nearest ""
  dict for {pin time} $pins {
    if {$nearest eq "" || abs($time - $mean) < $gap} {
      set nearest $pin
      set gap [expr {abs($time - $mean)}]
    }
  }
  set_input_delay -clock $clock -reference_pin $nearest -min 0 [get_ports $ports]
  puts [format "xbar_top: %s %s input hold budgets from %s, %.1f ps from the %s mean" $mode $clock \
    [get_full_name $nearest] $gap $scene]
}
set_mode func
