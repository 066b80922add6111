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
# nets, the slack through it and its own delay
proc cells {file} {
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
    if {![llength $ports] || [llength $ports] != [llength $starts]} { continue }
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
