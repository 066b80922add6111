# Placed top checks

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file dirname [info script]]/plan.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set failures {}

# Read the constraints with object queries that fail when any of their
# patterns matches nothing
set queries {get_ports get_pins get_cells get_nets get_clocks}
foreach query $queries {
  rename $query ::xbar_top::loose_$query
  proc $query {args} [string map [list QUERY $query] {
    set options {}
    set patterns {}
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      if {$word in {-filter -of_objects -hsc}} {
        lappend options $word [lindex $args [incr i]]
      } elseif {[string match -* $word]} {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    if {"-quiet" ni $options} {
      foreach pattern $patterns {
        if {![llength [::xbar_top::loose_QUERY {*}$options $pattern]]} {
          error "QUERY $pattern matches nothing"
        }
      }
    }
    return [::xbar_top::loose_QUERY {*}$args]
  }]
}
puts "Reading constraints $::env(TOP_SDC)"
if {[catch {read_sdc $::env(TOP_SDC)} message]} {
  lappend failures "constraints: $message"
}
puts "Constraints read"
foreach query $queries {
  rename $query {}
  rename ::xbar_top::loose_$query $query
}
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# Constraints cover every endpoint and clock pin. The reset pins are
# asynchronous and have no input delay, so a port or endpoint that the report
# lists for that passes only where a set_max_delay bounds its paths.
proc bounded {option name} {
  set objects [get_ports -quiet $name]
  if {![llength $objects]} {
    set objects [get_pins -quiet $name]
  }
  if {![llength $objects]} {
    return 0
  }
  sta::with_output_to_variable text {
    report_checks $option $objects -path_delay max -format end
  }
  return [string match "*max_delay*" $text]
}

source $::env(TOP_FLOW_DIR)/../spare_clock.tcl
check_setup -verbose > $reports/3_6_check_setup.rpt
set channel [open $reports/3_6_check_setup.rpt]
set section ""
set spare_clocks 0
foreach line [split [read $channel] \n] {
  if {[regexp {^Warning: (.*)$} $line -> message]} {
    switch -glob -- $message {
      "*missing set_input_delay*" { set section -from }
      "*unconstrained endpoints*" { set section -to }
      "*unclocked register/latch pins*" { set section spare }
      default {
        set section ""
        lappend failures "constraints: $message (see $reports/3_6_check_setup.rpt)"
      }
    }
  } elseif {[regexp {^\s+(\S+)$} $line -> name] && $section eq "spare"} {
    if {[spare_clock $block $name]} {
      incr spare_clocks
    } else {
      lappend failures "constraints: $name is unclocked (see $reports/3_6_check_setup.rpt)"
    }
  } elseif {[regexp {^\s+(\S+)$} $line -> name] && $section ne ""} {
    if {[bounded $section $name]} {
      puts "Bounded by a set_max_delay: $name"
    } else {
      lappend failures "constraints: $name is not constrained (see $reports/3_6_check_setup.rpt)"
    }
  } elseif {[regexp {^(Error|.*Warning)} $line]} {
    lappend failures "constraints: $line"
  }
}
close $channel
puts "Spare flop clock pins tied low: $spare_clocks"
report_checks -unconstrained -format end -path_delay max > $reports/3_6_unconstrained.rpt

# Every cell pin of a supply is on its net, and each rail's grid is whole.
# The cells are not legal yet, so the grid is checked as at the floorplan.
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 10} {
        puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$open_supplies} {
  lappend failures "$open_supplies supply pins unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -floorplanning -net $net} message]} {
    lappend failures "power grid of $net: $message"
  }
}

# Tiles lie where the plan puts them, within the track snap of the macro
# placer, fixed, on the manufacturing grid and inside the core
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set snap [::xbar_top::microns [[[[ord::get_db] getTech] findLayer M5] getPitch]]
set core [$block getCoreArea]
set placed_tiles 0
set boxes {}
foreach tile [dict get [::xbar_top::geometry] tiles] {
  lassign $tile name x y orient
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set at_x [::xbar_top::microns [$box xMin]]
  set at_y [::xbar_top::microns [$box yMin]]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED} || [$inst getOrient] ne $orient
      || abs($at_x - $x) > $snap || abs($at_y - $y) > $snap
      || [$box xMin] % $grid || [$box yMin] % $grid
      || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "tile $name is at ($at_x, $at_y) [$inst getOrient] [$inst getPlacementStatus], planned ($x, $y) $orient"
  }
  incr placed_tiles
  lappend boxes $name $box
}
foreach {name box} $boxes {
  foreach {other other_box} $boxes {
    if {$name < $other && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "tiles $name and $other overlap"
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr placed_tiles -1
  }
}
if {$placed_tiles != 0} {
  lappend failures "the macros in the design are not the planned tiles"
}

# Every cell of the top's own logic is placed
set unplaced 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  lappend failures "$unplaced cells are not placed"
}

# Corresponding registers of the three copies lie at least 3 um apart
set copy_pattern {(copy|sync)([0-2])(?=[_./\\\[]|$)}
set closest 1e9
set pairs 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  set name [$inst getName]
  if {![regexp $copy_pattern $name -> kind copy]} continue
  set box [$inst getBBox]
  foreach other_copy {0 1 2} {
    if {$other_copy <= $copy} continue
    set other [$block findInst [regsub $copy_pattern $name "$kind$other_copy"]]
    if {$other eq "NULL"} {
      lappend failures "register $name has no copy $other_copy"
      continue
    }
    set other_box [$other getBBox]
    set dx [expr {max(0, [$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax])}]
    set dy [expr {max(0, [$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax])}]
    set gap [::xbar_top::microns [expr {sqrt($dx * $dx + $dy * $dy)}]]
    set closest [expr {min($closest, $gap)}]
    incr pairs
  }
}
puts [format "Copies: %d register pairs, closest %.2f um apart" $pairs $closest]
if {!$pairs || $closest < 3.0} {
  lappend failures [format "corresponding registers of two copies lie %.2f um apart" $closest]
}

# Walk every scan chain back from scan_out to scan_in through buffers, the
# top's scan flops and the tile's chains in the RTL's order. Each must end on
# a clk_core flop near its pin that is no synchronizer's first stage, and
# every scan flop must lie on exactly one chain.
proc driver_through_buffers {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return $bterm }
      }
      return ""
    }
    set inst [$driver getInst]
    set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
    # Repair may put a buffer or an inverter pair on a chain's wire, so walk
    # through both.
    if {![llength $cell]} { return $driver }
    set cell [lindex $cell 0]
    if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} { return $driver }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} { set net [$input getNet] }
    }
  }
  return ""
}

# Count the scan flops that chains must reach. Spare flops stay off the
# chains with their clock tied low.
set scan_flops 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {[spare_clock $block "[$inst getName]/CLK"]} continue
  incr scan_flops
}
set visited {}
set end_limit $::env(TOP_SCAN_END_DISTANCE)
set chain_report [open $reports/3_6_scan_chains.rpt w]
for {set chain 0} {$chain < 16} {incr chain} {
  set tile u_tile[expr {$chain / 2}]
  set segments [lreverse [lmap k {0 1 2 3} { expr {4 * ($chain % 2) + $k} }]]
  set port [$block findBTerm "scan_out\[$chain\]"]
  set driver [driver_through_buffers [$port getNet]]
  set port_box [$port getBBox]
  set flops 0
  set ended ""
  while {1} {
    if {$driver eq ""} {
      lappend failures "scan chain $chain is broken after $flops top flops"
      break
    }
    if {[string match *dbBTerm* $driver]} {
      if {[$driver getName] ne "scan_in\[$chain\]"} {
        lappend failures "scan chain $chain starts at [$driver getName]"
      } elseif {[llength $segments]} {
        lappend failures "scan chain $chain skips $tile chains $segments"
      }
      break
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      set expected "$tile/scan_out\[[lindex $segments 0]\]"
      if {"[$inst getName]/[[$driver getMTerm] getName]" ne $expected} {
        lappend failures "scan chain $chain reaches [$inst getName]/[[$driver getMTerm] getName], expected $expected"
        break
      }
      set driver [driver_through_buffers [[$inst findITerm "scan_in\[[lindex $segments 0]\]"] getNet]]
      set segments [lrange $segments 1 end]
      continue
    }
    if {![string match SDF* [[$inst getMaster] getName]] || [$driver getMTerm] ne [[$inst getMaster] findMTerm QN]} {
      lappend failures "scan chain $chain meets [$inst getName] ([[$inst getMaster] getName])"
      break
    }
    if {[dict exists $visited $inst]} {
      lappend failures "[$inst getName] lies on two scan chains"
      break
    }
    dict set visited $inst 1
    if {$ended eq ""} { set ended $inst }
    incr flops
    set driver [driver_through_buffers [[$inst findITerm SI] getNet]]
  }
  if {$ended eq ""} continue

  # the chain's last flop
  set clocks [lmap clock [get_property [sta::db_to_sta_pin [$ended findITerm CLK]] clocks] { get_name $clock }]
  set box [$ended getBBox]
  set distance [::xbar_top::microns [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$port_box xMin] + [$port_box xMax]) / 2)
    + abs(([$box yMin] + [$box yMax]) / 2 - ([$port_box yMin] + [$port_box yMax]) / 2)}]]
  set line [format "chain %2d: %4d top flops, ends on %s (%s), %.1f um from scan_out\[%d\]" \
    $chain $flops [$ended getName] [join $clocks ,] $distance $chain]
  puts $line
  puts $chain_report $line
  if {$clocks ne "clk_core"} {
    lappend failures "scan chain $chain ends on a flop of [join $clocks ,]"
  }
  if {[string match *stage1* [$ended getName]]} {
    lappend failures "scan chain $chain ends on the synchronizer stage [$ended getName]"
  }
  if {$distance > $end_limit} {
    lappend failures [format "scan chain %d ends %.1f um from its pin, over %.1f um" $chain $distance $end_limit]
  }
}
close $chain_report
if {[dict size $visited] != $scan_flops} {
  lappend failures "[expr {$scan_flops - [dict size $visited]}] of $scan_flops scan flops lie on no chain"
}

# Count the top's own cells and their area, taps aside
set cells 0
set taps 0
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master getType] in {CORE_WELLTAP ENDCAP}} {
    incr taps
    continue
  }
  incr cells
  set area [expr {$area + [::xbar_top::microns [$master getWidth]] * [::xbar_top::microns [$master getHeight]]}]
}
puts [format "Own cells %d, cell area %.1f um2, taps and end caps %d" $cells $area $taps]

# Timing at the slow corner
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 1 \
  > $reports/3_6_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/3_6_hold.rpt

# Placed layout for the early sign-off and the picture
write_def $::env(RESULTS_DIR)/xbar_top_placed.def.new

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAILED: $failure"
  }
  exit 1
}
file rename -force $::env(RESULTS_DIR)/xbar_top_placed.def.new $::env(RESULTS_DIR)/xbar_top_placed.def
puts "Placed top checks passed"
