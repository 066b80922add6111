# Hold trim on the routed top

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(TRIM_START)
set block [ord::get_db_block]
set db [ord::get_db]
set out $::env(TRIM_OUT)

# Record the start's placement, to hold every start cell where it stands
set start_status {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
set start_cells [dict size $start_status]

# Take the filler cells out, so that the freed sites can be filled again
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller] || [string match "FILLER_*" [$inst getName]]} {
    lappend fillers [$inst getName]
  }
}
remove_fillers
puts "trim: [llength $fillers] filler cells taken out"

# Start the incremental global route before the netlist changes
source $::env(FASTROUTE_TCL)
global_route -start_incremental

proc signal_iterm {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} { continue }
    if {$direction eq "input" && [$iterm isInputSignal]} { return $iterm }
    if {$direction eq "output" && [$iterm isOutputSignal]} { return $iterm }
  }
  error "trim: [$inst getName] has no $direction pin"
}

# Apply the edits: a removed hold cell hands its loads to its input net, and
# a resized one takes the smaller delay cell where it stands. A net that a
# later removal merges into its input net leaves the list to reroute.
set touched {}
set removed {}
set resized {}
set upsized {}
set relocated {}
set channel [open $::env(TRIM_EDITS)]
foreach line [split [read $channel] \n] {
  if {$line eq ""} { continue }
  lassign $line action name master
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "trim: no cell $name" }
  if {$action eq "upsize"} {
    if {![string match "BUF*" [[$inst getMaster] getName]] || ![string match "BUF*" $master]} {
      error "trim: $name is no buffer, or $master is none"
    }
  } elseif {$action eq "move"} {
    if {![string match "BUF*" [[$inst getMaster] getName]]} { error "trim: $name is no buffer" }
  } elseif {![string match "hold*" $name]} { error "trim: $name is no hold cell" }
  set in_net [[signal_iterm $inst input] getNet]
  set out_net [[signal_iterm $inst output] getNet]
  if {$action eq "remove"} {
    if {[llength [$out_net getBTerms]]} { error "trim: $name drives a port" }
    foreach iterm [$out_net getITerms] {
      if {[$iterm getInst] eq $inst} { continue }
      $iterm disconnect
      $iterm connect $in_net
    }
    lappend removed "$name [[$inst getMaster] getName]"
    dict unset touched [$out_net getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    dict set touched [$in_net getName] 1
  } elseif {$action eq "resize"} {
    set new_master [$db findMaster $master]
    if {$new_master eq "NULL"} { error "trim: no cell $master" }
    lappend resized "$name [[$inst getMaster] getName] $master"
    $inst swapMaster $new_master
    dict set touched [$in_net getName] 1
    dict set touched [$out_net getName] 1
  } elseif {$action eq "move"} {
    # master names the cell that the output buffer moves beside
    if {![llength [$out_net getBTerms]]} { error "trim: $name drives no port" }
    set beside [$block findInst $master]
    if {$beside eq "NULL"} { error "trim: no cell $master" }
    set box [$beside getBBox]
    $inst setLocation [$box xMax] [$box yMin]
    lappend upsized "$name [[$inst getMaster] getName] beside_$master"
    lappend relocated "$name $master"
    dict set touched [$in_net getName] 1
    dict set touched [$out_net getName] 1
  } elseif {$action eq "upsize"} {
    set new_master [$db findMaster $master]
    if {$new_master eq "NULL"} { error "trim: no cell $master" }
    lappend upsized "$name [[$inst getMaster] getName] $master"
    $inst swapMaster $new_master
    dict set touched [$in_net getName] 1
    dict set touched [$out_net getName] 1
  } else {
    error "trim: unknown edit '$line'"
  }
}
close $channel
puts "trim: [llength $removed] cells removed, [llength $resized] cells resized, [expr {[llength $upsized] - [llength $relocated]}] buffers upsized, [llength $relocated] moved"

# An upsized buffer may overlap its neighbours: legalize it alone, with every
# other cell locked where it stands
if {[llength $upsized]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact -index 0 $upsized [$inst getName]] >= 0} { continue }
    if {[$inst getPlacementStatus] in {PLACED}} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  puts "trim: [llength $upsized] upsized or moved buffers legalized, [llength $locked] cells held"
}

# Every start cell that remains keeps its place and status
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_status $name]} { error "trim: new cell $name" }
  if {[$inst getPlacementStatus] ne [dict get $start_status $name]} { incr moved }
}
if {$moved} { error "trim: $moved cells changed status" }
global_connect
check_placement -verbose

# Reroute the nets whose pins changed
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "trim: net $name is gone" }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
puts "trim: $rerouted nets to reroute"
global_route -end_incremental

set route_args [list -output_drc $out/trim_route_drc.rpt -verbose 1]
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
set report [open $out/trim_changes.txt w]
foreach line $removed { puts $report "removed $line" }
foreach line $resized { puts $report "resized $line" }
foreach line $upsized { if {[string match "* beside_*" $line]} { continue }; puts $report "upsized $line" }
foreach line $relocated { puts $report "moved $line" }
foreach name $fillers {
  if {![dict exists $refilled $name]} { puts $report "removed_filler $name" }
}
puts $report "rerouted $rerouted"
close $report
puts "trim: start cells $start_cells, now [llength [$block getInsts]]"

write_db $::env(TRIM_DB_OUT)
