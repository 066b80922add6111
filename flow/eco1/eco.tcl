# ECO 1 on the routed tile

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
set out $::env(ECO_OUT)

# Record the start's placement, to hold every start cell where it stands
set start_status {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
set start_cells [dict size $start_status]

# Take the filler cells out, so that new cells can use their sites
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller] || [string match "FILLER_*" [$inst getName]]} {
    lappend fillers [$inst getName]
  }
}
remove_fillers
puts "eco: [llength $fillers] filler cells taken out"

# Start the incremental global route before the netlist changes
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Copy the changed registers' cones. Each new cell starts at the middle of
# the pins that it connects to, and nets whose pins change lose their wires.
set touched {}
set new_cells {}

proc eco_net {name} {
  global block touched
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  dict set touched $name 1
  return $net
}

proc eco_cell {name master_name pins} {
  global block db new_cells
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "eco: no master $master_name" }
  set inst [odb::dbInst_create $block $master $name]
  lappend new_cells $name
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: $master_name has no pin $pin" }
    $iterm connect [eco_net $net_name]
  }
}

set freed {}
proc eco_reconnect {register pin net_name} {
  global block freed
  set inst [$block findInst $register]
  if {$inst eq "NULL"} { error "eco: no register $register" }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  lappend freed [$old getName]
  dict set ::touched [$old getName] 1
  $iterm connect [eco_net $net_name]
  puts "eco: $register $pin from [$old getName] to $net_name"
}

source $::env(ECO_EDITS)
puts "eco: [llength $new_cells] cells added"

# Sweep the gates that drive nothing now, back from the freed nets
proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { incr loads }
  }
  return $loads
}

set removed {}
set pending $freed
while {[llength $pending] > 0} {
  set pending [lassign $pending name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [net_loads $net] > 0 || [llength [$net getBTerms]] > 0} { continue }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    continue
  }
  set master [$driver getMaster]
  if {[$master isSequential] || [$master getType] ne "CORE"} { continue }
  set live 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [net_loads [$iterm getNet]] > 0} { set live 1 }
  }
  if {$live} { continue }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getNet] getName]
      dict set touched [[$iterm getNet] getName] 1
    }
  }
  lappend removed "[$driver getName] [$master getName]"
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  dict unset touched $name
  lappend pending {*}$inputs
}
puts "eco: [llength $removed] dead cells swept"

# Place each new cell at the middle of the placed pins it connects to, in
# passes, since some connect only to other new cells
set unplaced $new_cells
while {[llength $unplaced] > 0} {
  set waiting {}
  foreach name $unplaced {
    set inst [$block findInst $name]
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || ![$other_inst isPlaced]} { continue }
        set location [$other_inst getLocation]
        lappend xs [lindex $location 0]
        lappend ys [lindex $location 1]
      }
    }
    if {[llength $xs] == 0} {
      lappend waiting $name
      continue
    }
    set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  if {[llength $waiting] == [llength $unplaced]} { error "eco: no placed neighbour for $waiting" }
  set unplaced $waiting
}

foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
global_connect
detailed_placement

# Size and buffer the new cells alone against the functional constraints,
# with a setup margin, while every start cell is held as it stands
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc $::env(TILE_FUNC_SDC)
set_propagated_clock [all_clocks]
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
estimate_parasitics -placement
report_worst_slack -max -digits 1
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence "sizeup,buffer"
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach inst $held { $inst setDoNotTouch 0 }

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  } elseif {[lsearch -exact $new_cells $name] < 0} {
    lappend new_cells $name
  }
}
check_placement -verbose

# Report how far each new cell moved from its start
foreach name $new_cells {
  set location [[$block findInst $name] getLocation]
  puts "eco: placed $name at [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]"
}

# Reroute the nets whose pins changed
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { continue }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
puts "eco: $rerouted nets to reroute"
global_route -end_incremental

set route_args [list -output_drc $out/eco_route_drc.rpt -verbose 1]
foreach {variable option} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer OR_SEED -or_seed} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    lappend route_args $option $::env($variable)
  }
}
detailed_route {*}$route_args

# Fill the rows again and join the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Record what changed against the start
set refilled {}
foreach inst [$block getInsts] {
  dict set refilled [$inst getName] 1
}
set report [open $out/eco_changes.txt w]
foreach name $new_cells { puts $report "added $name [[[$block findInst $name] getMaster] getName]" }
foreach line $removed { puts $report "removed $line" }
foreach name $fillers {
  if {![dict exists $refilled $name]} { puts $report "removed_filler $name" }
}
puts $report "rerouted $rerouted"
close $report
puts "eco: start cells $start_cells, now [llength [$block getInsts]]"

write_db $::env(ECO_DB_OUT)
