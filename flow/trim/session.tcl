# Hold trim timing session

# Load one corner and one mode alone, as sign-off times them
set corner $::env(TRIM_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set libraries {}
foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
  foreach vt {L R SL} {
    lappend libraries {*}[glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${corner}_nldm_$date.lib*]
  }
}
if {[llength $libraries] != 15} { error "trim: expected 15 $corner Liberty files, found [llength $libraries]" }
foreach library $libraries { read_liberty $library }
read_liberty $::env(TRIM_TILE_LIB)
read_db $::env(TRIM_DB)
read_spef $::env(TRIM_SPEF)

# Wires of changed nets are estimated with the platform's layer values
source $platform/setRC.tcl

# Read the mode's constraints on the routed clock tree, so that the port
# budgets count from this layout's clock arrivals
set ::clock_tree_built 1
read_sdc $::env(TRIM_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set start_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set start_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts "trim: $::env(TRIM_NAME) worst hold [format %.1f $start_hold] ps, worst setup [format %.1f $start_setup] ps"

# Agent and host inputs, whose hold padding the trim may take out
set inputs [get_ports {ag*_rx_valid ag*_rx_flit[*] ag*_tx_credit host_req_*}]
set input_names [lmap port $inputs { get_full_name $port }]

proc pin_slacks {pin} {
  list [get_property $pin slack_min] [get_property $pin slack_max]
}

proc input_pin {inst} {
  lindex [get_pins -of_objects $inst -filter "direction == input"] 0
}

proc output_pin {inst} {
  lindex [get_pins -of_objects $inst -filter "direction == output"] 0
}

proc load_pins {net} {
  get_pins -quiet -of_objects $net -filter "direction == input"
}

# Write every agent-input endpoint with its hold and setup slack
proc endpoints {file} {
  set channel [open $file w]
  set count 0
  foreach pin [get_fanout -from $::inputs -endpoints_only -flat] {
    if {[get_property $pin direction] ne "input"} { continue }
    lassign [pin_slacks $pin] hold setup
    puts $channel [join [list [get_full_name $pin] $hold $setup] \t]
    incr count
  }
  close $channel
  return $count
}

# Write every hold cell that only agent and host inputs reach: its cell,
# nets, the slack through it and its own delay. With reach "every", every
# hold cell is written, with the first input that reaches it, if any.
proc cells {file {reach only}} {
  set channel [open $file w]
  set count 0
  foreach inst [get_cells hold*] {
    set in [input_pin $inst]
    set out [output_pin $inst]
    set starts [get_fanin -to $in -startpoints_only -flat]
    set ports {}
    foreach start $starts {
      if {[get_full_name $start] in $::input_names} { lappend ports [get_full_name $start] }
    }
    if {$reach ne "every" && (![llength $ports] || [llength $ports] != [llength $starts])} { continue }
    # A cell that drives a port itself stays: its net is the port's
    if {[llength [get_ports -quiet -of_objects [get_nets -of_objects $out]]]} { continue }
    set delays {}
    foreach edge [get_timing_edges -from $in -to $out] {
      lappend delays [get_property $edge delay_min_rise] [get_property $edge delay_min_fall]
    }
    lassign [pin_slacks $out] hold setup
    set loads [llength [load_pins [get_nets -of_objects $out]]]
    puts $channel [join [list [get_full_name $inst] [get_property $inst ref_name] \
      [get_full_name [get_nets -of_objects $in]] [get_full_name [get_nets -of_objects $out]] \
      $hold $setup [tcl::mathfunc::max {*}$delays] $loads [lindex [lsort $ports] 0]] \t]
    incr count
  }
  close $channel
  return $count
}

# Worst slack among the loads of a net: hold, setup
proc net_slacks {net} {
  set hold 1e9
  set setup 1e9
  foreach pin [load_pins $net] {
    lassign [pin_slacks $pin] pin_hold pin_setup
    set hold [expr {min($hold, $pin_hold)}]
    set setup [expr {min($setup, $pin_setup)}]
  }
  list $hold $setup
}

# Slacks at each load of a net, by pin
proc net_pin_slacks {net} {
  set slacks {}
  foreach pin [load_pins $net] {
    lappend slacks [get_full_name $pin] {*}[pin_slacks $pin]
  }
  return $slacks
}

# Take a hold cell out: its loads move to its input net, whose wire the
# timer estimates again. Answer with the loads' slacks before and after.
set taken {}
proc remove {name} {
  set inst [get_cells $name]
  set in_net [get_nets -of_objects [input_pin $inst]]
  set out_net [get_nets -of_objects [output_pin $inst]]
  set before [concat [net_pin_slacks $in_net] [net_pin_slacks $out_net]]
  set loads [load_pins $out_net]
  set db_inst [$::block findInst $name]
  dict set ::taken $name [list [get_property $inst ref_name] [$db_inst getLocation] [$db_inst getOrient] \
    [get_full_name $in_net] [get_full_name $out_net] [lmap pin $loads { get_full_name $pin }] \
    [get_full_name [input_pin $inst]] [get_full_name [output_pin $inst]]]
  foreach pin $loads {
    disconnect_pin $out_net $pin
    connect_pin $in_net $pin
  }
  disconnect_pin $in_net [input_pin $inst]
  disconnect_pin $out_net [output_pin $inst]
  delete_instance $inst
  delete_net $out_net
  list $before [net_pin_slacks $in_net]
}

# Put a taken cell back where it stood
proc restore {name} {
  lassign [dict get $::taken $name] master location orient in_name out_name load_names in_pin out_pin
  set in_net [get_nets $in_name]
  make_net $out_name
  set out_net [get_nets $out_name]
  make_instance $name [get_lib_cells */$master]
  set db_inst [$::block findInst $name]
  $db_inst setOrient $orient
  $db_inst setLocation {*}$location
  $db_inst setPlacementStatus PLACED
  foreach pin_name $load_names {
    disconnect_pin $in_net [get_pins $pin_name]
    connect_pin $out_net [get_pins $pin_name]
  }
  connect_pin $in_net [get_pins $in_pin]
  connect_pin $out_net [get_pins $out_pin]
  dict unset ::taken $name
  net_slacks $in_net
}

# Give a hold cell another delay cell, in place
proc swap {name master} {
  set inst [get_cells $name]
  set in_net [get_nets -of_objects [input_pin $inst]]
  set out_net [get_nets -of_objects [output_pin $inst]]
  set before [concat [net_pin_slacks $in_net] [net_pin_slacks $out_net]]
  replace_cell $inst [get_lib_cells */$master]
  list $before [concat [net_pin_slacks $in_net] [net_pin_slacks $out_net]]
}

# Hold and setup slack at a port, and the cell that drives an output port
proc port_slacks {name} {
  set port [get_ports $name]
  list [get_property $port slack_min] [get_property $port slack_max]
}

proc port_driver {name} {
  set drivers [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
  if {[llength $drivers] != 1} { error "port $name has [llength $drivers] driving pins" }
  get_full_name [get_cells -of_objects [lindex $drivers 0]]
}

proc cell_info {name} {
  set inst [get_cells $name]
  list [get_property $inst ref_name] [get_full_name [get_nets -of_objects [input_pin $inst]]] \
    [get_full_name [get_nets -of_objects [output_pin $inst]]]
}

proc port_names {pattern} {
  lsort [lmap port [get_ports $pattern] { get_full_name $port }]
}

# Give a port's driver another cell, in place: answer with the slacks at the
# loads of its input net and at the port, before and after
proc swap_driver {port master} {
  set inst [get_cells [port_driver $port]]
  set in_net [get_nets -of_objects [input_pin $inst]]
  set before [concat [net_pin_slacks $in_net] $port [port_slacks $port]]
  replace_cell $inst [get_lib_cells */$master]
  list $before [concat [net_pin_slacks $in_net] $port [port_slacks $port]]
}

# Flops of one cell under a name pattern, for the recovery of their power:
# each one's name, and the worst setup slack at its D pin and at the loads of
# its QN net, a line each, in the order that later commands number them by
set ::recover_flops {}
proc flops {pattern master file} {
  set channel [open $file w]
  set ::recover_flops {}
  foreach inst [get_cells -quiet -filter "ref_name == $master" $pattern] {
    lappend ::recover_flops $inst
    set name [get_full_name $inst]
    lassign [pin_slacks [flop_pin $inst D]] d_hold d_setup
    lassign [net_slacks [get_nets -of_objects [flop_pin $inst QN]]] q_hold q_setup
    puts $channel [join [list $name $d_setup $q_setup] \t]
  }
  close $channel
  llength $::recover_flops
}

proc flop_pin {inst port} {
  set pin [get_pins -of_objects $inst -filter "lib_pin_name == $port"]
  if {[llength $pin] != 1} { error "[get_full_name $inst] has no pin $port" }
  return $pin
}

# Slacks at a numbered flop's D and SI pins and at the loads of its QN net
proc flop_slacks {index} {
  set inst [lindex $::recover_flops $index]
  set slacks {}
  foreach port {D SI} {
    set pin [flop_pin $inst $port]
    lappend slacks [get_full_name $pin] {*}[pin_slacks $pin]
  }
  concat $slacks [net_pin_slacks [get_nets -of_objects [flop_pin $inst QN]]]
}

# Give numbered flops another cell of the same footprint: answer with their
# pins' slacks before and after
proc swap_flops {indices master} {
  set before {}
  foreach index $indices { lappend before {*}[flop_slacks $index] }
  foreach index $indices { replace_cell [lindex $::recover_flops $index] [get_lib_cells */$master] }
  set after {}
  foreach index $indices { lappend after {*}[flop_slacks $index] }
  list $before $after
}

# The cell that drives the input net of an output port's driver, and a swap
# of its cell answered like swap_driver
proc port_upstream {name} {
  set in_net [get_nets -of_objects [input_pin [get_cells [port_driver $name]]]]
  set drivers [get_pins -quiet -of_objects $in_net -filter "direction == output"]
  if {[llength $drivers] != 1} { error "the buffer of port $name has [llength $drivers] driving pins" }
  get_full_name [get_cells -of_objects [lindex $drivers 0]]
}

proc swap_upstream {port master} {
  set inst [get_cells [port_upstream $port]]
  set in_net [get_nets -of_objects [input_pin $inst]]
  set before [concat [net_pin_slacks $in_net] $port [port_slacks $port]]
  replace_cell $inst [get_lib_cells */$master]
  list $before [concat [net_pin_slacks $in_net] $port [port_slacks $port]]
}

# Slacks at named pins, read from a file of names, written to another
proc named_slacks {names_file out_file} {
  set in [open $names_file]
  set out [open $out_file w]
  set count 0
  foreach name [split [read $in] \n] {
    if {$name eq ""} { continue }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { error "no pin $name" }
    puts $out [join [list $name {*}[pin_slacks $pin]] \t]
    incr count
  }
  close $in
  close $out
  return $count
}

# Slacks at the loads of named nets, read from a file of names
proc net_load_slacks {names_file out_file} {
  set in [open $names_file]
  set out [open $out_file w]
  set count 0
  foreach name [split [read $in] \n] {
    if {$name eq ""} { continue }
    set net [get_nets -quiet $name]
    if {$net eq ""} { continue }
    foreach {pin hold setup} [net_pin_slacks $net] {
      puts $out [join [list $name $pin $hold $setup] \t]
      incr count
    }
  }
  close $in
  close $out
  return $count
}

# Net of each named pin, read from a file of names
proc pin_nets {names_file out_file} {
  set in [open $names_file]
  set out [open $out_file w]
  set count 0
  foreach name [split [read $in] \n] {
    if {$name eq ""} { continue }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { error "no pin $name" }
    puts $out [join [list $name [get_full_name [get_nets -of_objects $pin]]] \t]
    incr count
  }
  close $in
  close $out
  return $count
}

# Hold slack through a cell and its own delay, to pass over a cell that
# cannot go without editing
proc probe {name} {
  set inst [get_cells $name]
  set in [input_pin $inst]
  set out [output_pin $inst]
  set delays {}
  foreach edge [get_timing_edges -from $in -to $out] {
    lappend delays [get_property $edge delay_min_rise] [get_property $edge delay_min_fall]
  }
  list [get_property $out slack_min] [tcl::mathfunc::max {*}$delays]
}

# Worst hold and setup slack of each path group
proc groups {} {
  set result {}
  foreach group [lsort [sta::path_group_names]] {
    set worst {}
    foreach side {min max} {
      set paths [find_timing_paths -path_group $group -path_delay $side -group_path_count 1]
      if {[llength $paths]} {
        lappend worst [get_property [lindex $paths 0] slack]
      } else {
        lappend worst none
      }
    }
    lappend result $group {*}$worst
  }
  return $result
}

proc worst {} {
  list [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::worst_slack_cmd max]]
}

proc start {} {
  list $::start_hold $::start_setup
}

# Serve one command a line, one answer a line
fconfigure stdout -buffering line
puts "trim: ready"
while {[gets stdin line] >= 0} {
  if {$line eq "exit"} { break }
  if {[catch {uplevel #0 $line} result]} {
    puts "! [string map {\n { }} $result]"
  } else {
    puts "= [string map {\n { }} $result]"
  }
}
