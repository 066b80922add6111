# Slack by the grid's path groups

set level $::env(CHECK_LEVEL)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set platform $::env(FLOW_HOME)/platforms/asap7

proc setting {name} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return ""
}

proc finish {verdict message} {
  puts "grid_groups: $message"
  puts "$verdict: grid groups of $::level, $::mode at $::corner"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# Check every input before reading any
if {$corner ni {SS FF}} {
  finish FAIL "CHECK_CORNER is '$corner', not SS or FF"
}
if {$level ni {xbar_tile xbar_top}} {
  finish FAIL "CHECK_LEVEL is '$level', not xbar_tile or xbar_top"
}
set netlist [setting CHECK_NETLIST]
set spef [setting CHECK_SPEF]
set sdc [setting CHECK_SDC]
set block_view [setting CHECK_BLOCK_VIEW]
set inputs [list CHECK_NETLIST $netlist CHECK_SPEF $spef CHECK_SDC $sdc]
if {$level eq "xbar_top"} {
  lappend inputs CHECK_BLOCK_VIEW $block_view
}
set missing {}
foreach {name value} $inputs {
  if {$value eq ""} {
    lappend missing "$name is not set"
  } elseif {![file readable $value]} {
    lappend missing $value
  }
}
if {[llength $missing]} {
  foreach item $missing { puts "grid_groups: missing input: $item" }
  finish FAIL "[llength $missing] inputs missing"
}

# Read the cells of every threshold voltage at the corner, and the tile's view
set libraries {}
foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
  foreach vt {L R SL} {
    lappend libraries {*}[glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${corner}_nldm_$date.lib*]
  }
}
if {[llength $libraries] != 15} {
  finish FAIL "expected 15 $corner Liberty files, found [llength $libraries]"
}
puts "grid_groups: reading [llength $libraries] $corner Liberty files"
foreach library $libraries {
  read_liberty $library
}
if {$level eq "xbar_top"} {
  puts "grid_groups: reading $block_view"
  read_liberty $block_view
}

# Read the routed netlist and its parasitics
puts "grid_groups: reading $netlist"
read_verilog $netlist
link_design $level
set divider /
set header [open $spef]
while {[gets $header line] >= 0 && ![regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {}
close $header
puts "grid_groups: reading $spef"
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

# Constrain with the built tree, whose mean arrival sets the port budgets
set ::clock_tree_built 1
puts "grid_groups: reading $sdc"
read_sdc $sdc
set_propagated_clock [all_clocks]

# Refuse a net without parasitics
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts $annotation
  finish FAIL "the parasitic annotation report could not be read"
}
if {$unannotated + $partial > 0} {
  finish FAIL "[expr {$unannotated + $partial}] drivers lack parasitics"
}

# Groups. The tile's are known by their paths (-from and -to, "all" for
# either end). The top's are known by their end points, each at its worst
# slack: searched by paths from their start points, the timer never ended on
# some of the top's layouts at FF in shift, walking back through ever longer
# lists of paths at end points that no such path reaches.
set registers [all_registers -edge_triggered]
proc data_pins {cells} {
  set pins {}
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[string match */CLK [get_full_name $pin]]} continue
      lappend pins $pin
    }
  }
  return $pins
}
if {$level eq "xbar_tile"} {
  set link_inputs [get_ports -filter "direction == input" {rx* tx*}]
  set link_outputs [get_ports -filter "direction == output" {rx* tx*}]
  set groups [list \
    link_inputs_to_registers paths $link_inputs $registers \
    registers_to_link_outputs paths $registers $link_outputs \
    registers_through_voters paths $registers $registers]
} else {
  set agent_inputs [get_ports -filter "direction == input" ag*]
  set agent_outputs [get_ports -filter "direction == output" ag*]
  set tiles [get_cells u_tile*]
  set tile_inputs {}
  foreach pin [get_pins -of_objects $tiles -filter "direction == input"] {
    if {![string match */clk_* [get_full_name $pin]]} { lappend tile_inputs $pin }
  }
  set tile_outputs [get_pins -of_objects $tiles -filter "direction == output"]
  set register_names [lmap cell $registers { get_full_name $cell }]
  set stage_registers [get_cells [lsearch -all -inline -glob $register_names u_stage*]]
  set control_registers {}
  foreach pattern {u_top_registers* u_scrub_sequencer* u_ring_master*} {
    lappend control_registers {*}[lsearch -all -inline -glob $register_names $pattern]
  }
  set groups [list \
    agent_inputs ends {} [get_fanout -from $agent_inputs -endpoints_only] \
    agent_outputs ends {} $agent_outputs \
    tile_outputs ends {} [get_fanout -from $tile_outputs -endpoints_only] \
    tile_inputs ends {} $tile_inputs \
    link_stages ends {} [data_pins $stage_registers] \
    spine_control ends {} [data_pins [get_cells $control_registers]]]
}

proc describe {end side} {
  set path [lindex [find_timing_paths -to $end -path_delay $side -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path eq ""} { return [get_full_name $end] }
  return "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
}

# Worst path of a group known by its paths
proc worst_path {from to side} {
  set range {}
  if {$from ne "all"} { lappend range -from $from }
  if {$to ne "all"} { lappend range -to $to }
  set ends [find_timing_paths {*}$range -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} { return [list none ""] }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  if {![string is double -strict $slack] || abs($slack) > 1e20} { return [list unparsed ""] }
  return [list $slack "[get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]]"]
}

# Worst slack over a group's end points
proc worst_end {ends side} {
  set property [expr {$side eq "max" ? "slack_max" : "slack_min"}]
  set worst ""
  set worst_end ""
  foreach end $ends {
    set slack [get_property $end $property]
    if {![string is double -strict $slack] || abs($slack) > 1e20} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_end $end
    }
  }
  if {$worst eq ""} { return [list none ""] }
  return [list $worst [describe $worst_end $side]]
}

# Time each group, setup at SS and hold at FF
set side [expr {$corner eq "SS" ? "max" : "min"}]
set check [expr {$corner eq "SS" ? "setup" : "hold"}]
set failures 0
puts [format "grid_groups: %-26s %10s   %s" group $check "worst path"]
foreach {name kind from to} $groups {
  if {$kind eq "paths"} {
    foreach set [list $from $to] {
      if {$set ne "all" && ![llength $set]} {
        puts "grid_groups: $name: an end of the group matches nothing"
        incr failures
      }
    }
    lassign [worst_path $from $to $side] slack path
  } else {
    if {![llength $to]} {
      puts "grid_groups: $name: the group has no end point"
      incr failures
    }
    lassign [worst_end $to $side] slack path
  }
  if {![string is double -strict $slack]} {
    puts "grid_groups: $name: $slack"
    incr failures
    continue
  }
  puts [format "grid_groups: %-26s %10.1f   %s" $name $slack $path]
  puts [format "FIGURE %s %s %s %s %.1f" $level $mode $check $name $slack]
}
set design [sta::worst_slack -$side]
if {![string is double -strict $design] || abs($design) > 1e20} {
  finish FAIL "the design's worst slack could not be read"
}
puts [format "grid_groups: %-26s %10.1f" design $design]
puts [format "FIGURE %s %s %s design %.1f" $level $mode $check $design]

if {$failures} {
  finish FAIL "$failures problems"
}
finish PASS "every group timed"
