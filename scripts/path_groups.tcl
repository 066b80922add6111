# Tile slack by path group

set level $::env(CHECK_LEVEL)
set corner $::env(CHECK_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7

proc setting {name} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return ""
}

proc finish {verdict message} {
  puts "path_groups: $message"
  puts "$verdict: path groups of $::level at $::corner"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# Check every input before reading any
set netlist [setting CHECK_NETLIST]
set spef [setting CHECK_SPEF]
set sdc [setting CHECK_SDC]
set missing {}
if {$corner ni {SS FF}} {
  finish FAIL "CHECK_CORNER is '$corner', not SS or FF"
}
if {[string match *.odb $netlist] && [info commands read_db] eq ""} {
  finish FAIL "$netlist is a database, which only openroad's timer reads"
}
foreach {name value} [list CHECK_NETLIST $netlist CHECK_SPEF $spef CHECK_SDC $sdc] {
  if {$value eq ""} {
    lappend missing "$name is not set"
  } elseif {![file readable $value]} {
    lappend missing $value
  }
}
if {[llength $missing]} {
  foreach item $missing { puts "path_groups: missing input: $item" }
  finish FAIL "[llength $missing] inputs missing"
}

# Read the platform's cells of every threshold voltage at the corner
set libraries {}
foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
  foreach vt {L R SL} {
    lappend libraries {*}[glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${corner}_nldm_$date.lib*]
  }
}
if {[llength $libraries] != 15} {
  finish FAIL "expected 15 $corner Liberty files, found [llength $libraries]"
}
puts "path_groups: reading [llength $libraries] $corner Liberty files"
foreach library $libraries {
  read_liberty $library
}

# Read the routed netlist or database, and its parasitics. The sign-off
# extraction names flat instances that hold a slash, so it is read onto the
# database, with its own divider.
puts "path_groups: reading $netlist"
if {[string match *.odb $netlist]} {
  read_db $netlist
} else {
  read_verilog $netlist
  link_design $level
}
set divider /
set header [open $spef]
while {[gets $header line] >= 0 && ![regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {}
close $header
puts "path_groups: reading $spef"
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

# Constrain with the built tree, whose mean arrival sets the port budgets
set ::clock_tree_built 1
puts "path_groups: reading $sdc"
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

# Sort the registers by the clocks at their clock pins. all_registers -clock
# also counts the ring registers as clk_core's, through the test clock mux.
set core_registers {}
set ring_registers {}
set registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  lappend registers $cell
  set clocks [lsort [lmap clock [get_property $pin clocks] { get_name $clock }]]
  switch -- $clocks {
    clk_core { lappend core_registers $cell }
    clk_ring { lappend ring_registers $cell }
  }
}
set clock_ports [get_ports {clk_core clk_ring}]
set inputs [lmap port [all_inputs] { if {$port in $clock_ports} continue; set port }]
set straps [get_ports tile_id*]
set other_inputs [lmap port $inputs { if {$port in $straps} continue; set port }]
foreach {name objects} [list clk_core $core_registers inputs $inputs tile_id $straps] {
  if {![llength $objects]} {
    finish FAIL "$level has no $name end points"
  }
}

# Groups: name, -from, -to, and whether the SDC cuts its hold. A -to of "all"
# takes every end point.
set groups [list \
  reg_core_to_reg_core $core_registers $core_registers 0 \
  reg_ring_to_reg_ring $ring_registers $ring_registers 0 \
  inputs_to_reg $inputs $registers 0 \
  inputs_but_tile_id_to_reg $other_inputs $registers 0 \
  tile_id_to_reg $straps $registers 0 \
  scan_en_to_all [get_ports scan_en] all 0 \
  reg_to_outputs $registers [all_outputs] 0 \
  reg_core_to_reg_ring $core_registers $ring_registers 1 \
  reg_ring_to_reg_core $ring_registers $core_registers 1]

# Groups that may have no path: scan_en is held in function, and no register
# is clocked by clk_ring in shift
set optional [setting CHECK_OPTIONAL_GROUPS]
if {$optional eq ""} {
  set optional scan_en_to_all
}

# Report the worst path of one group and side, or "none" where none is timed
proc worst_end {from to side} {
  if {![llength $from] || ![llength $to]} { return {} }
  set range [expr {$to eq "all" ? {} : [list -to $to]}]
  find_timing_paths -from $from {*}$range -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack
}

proc worst {from to side} {
  set ends [worst_end $from $to $side]
  if {![llength $ends]} { return [list none ""] }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  if {![string is double -strict $slack] || abs($slack) > 1e20} { return [list unparsed ""] }
  return [list $slack "[get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]]"]
}

# Time each group at setup and hold
set failures 0
set lowest_setup 1e30
set lowest_hold 1e30
puts [format "path_groups: %-26s %10s %10s   %s" group setup hold "worst setup path"]
foreach {name from to hold_cut} $groups {
  lassign [worst $from $to max] setup path
  lassign [worst $from $to min] hold
  set problems {}
  set empty [expr {$setup eq "none" && $hold eq "none"}]
  if {$empty && $name ni $optional} { lappend problems "no path is timed" }
  if {!$empty} {
    if {![string is double -strict $setup]} { lappend problems "setup $setup" }
    if {$hold_cut && $hold ne "none"} { lappend problems "hold is timed where the constraints cut it" }
    if {!$hold_cut && ![string is double -strict $hold]} { lappend problems "hold $hold" }
  }
  foreach value [list $setup $hold] side {setup hold} {
    if {[string is double -strict $value]} {
      if {$value < 0} { lappend problems "negative $side" }
      set lowest_$side [expr {min([set lowest_$side], $value)}]
    }
  }
  set show [lmap value [list $setup $hold] { expr {[string is double -strict $value] ? [format %.1f $value] : $value} }]
  puts [format "path_groups: %-26s %10s %10s   %s" $name {*}$show $path]
  foreach problem $problems {
    puts "path_groups: $name: $problem"
    incr failures
  }
}

# Compare with the worst of the whole design, so that a path outside every
# group is seen
set design_setup [sta::worst_slack -max]
set design_hold [sta::worst_slack -min]
foreach value [list $design_setup $design_hold] {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    finish FAIL "the design's worst slack could not be read"
  }
}
puts [format "path_groups: %-26s %10.1f %10.1f" design $design_setup $design_hold]
foreach side {setup hold} {
  if {[set design_$side] < [set lowest_$side] - 0.05} {
    puts [format "path_groups: the design's worst %s, %.1f ps, lies outside every group" $side [set design_$side]]
    incr failures
  }
}

if {$failures} {
  finish FAIL "$failures problems"
}
finish PASS "every group timed, no negative slack"
