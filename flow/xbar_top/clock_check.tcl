# Top clock skew check

namespace eval ::xbar_top {}

# Load one corner alone, as sign-off does
set corner $::env(TOP_CHECK_CORNER)
set library_lists {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES}
set tile_views [dict create slow $::env(TOP_TILE_LIB) fast $::env(TOP_TILE_FAST_LIB)]
foreach file $::env([dict get $library_lists $corner]) { read_liberty $file }
set tile_view [dict get $tile_views $corner]
read_liberty $tile_view
read_db $::env(TOP_CHECK_DB)
set block [ord::get_db_block]

set ::clock_tree_built 1
puts "Reading constraints $::env(TOP_SDC)"
read_sdc $::env(TOP_SDC)
puts "Constraints read"
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
if {[info exists ::env(TOP_CHECK_SPEF)] && $::env(TOP_CHECK_SPEF) ne ""} {
  read_spef $::env(TOP_CHECK_SPEF)
} else {
  set_wire_rc -clock -layer $::env(TOP_CLOCK_LAYER)
  estimate_parasitics -placement
}

# Read a clock tree delay of the tile's view at a given slew: the table of
# the clock pin's min or max_clock_tree_path arc, on its template's index
set channel [open $tile_view]
set liberty [read $channel]
close $channel
proc ::xbar_top::tree_delay {liberty pin kind slew} {
  set start [string first "pin(\"$pin\")" $liberty]
  if {$start < 0} { error "the tile's view has no pin $pin" }
  set body [string range $liberty $start [expr {$start + 4000}]]
  set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]*)"} $kind]
  if {![regexp $pattern $body -> template values]} {
    error "the tile's view has no ${kind}_clock_tree_path arc on $pin"
  }
  set pattern [format {lu_table_template\(%s\) \{[^\}]*index_1\("([^"]*)"} $template]
  if {![regexp $pattern $liberty -> index]} {
    error "the tile's view has no template $template"
  }
  set index [split $index ,]
  set values [split $values ,]
  set slew [expr {min(max($slew, [lindex $index 0]), [lindex $index end])}]
  for {set i 1} {$i < [llength $index] - 1 && $slew > [lindex $index $i]} {incr i} {}
  set x0 [lindex $index $i-1]
  set x1 [lindex $index $i]
  set y0 [lindex $values $i-1]
  set y1 [lindex $values $i]
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

proc ::xbar_top::spread {entries} {
  set late [lmap entry $entries { lindex $entry 1 }]
  set early [lmap entry $entries { lindex $entry 2 }]
  list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]
}

# Arrivals at the top's own flops, by clock, with their x. This timer takes
# clk_core through the test clock mux whatever test_mode holds, so a ring
# flop counts under clk_ring alone.
set failures {}
set report [open $::env(REPORTS_DIR)/clock_check_$::env(TOP_CHECK_STAGE)_$corner.rpt w]
foreach clock {clk_core clk_ring} {
  set flops {}
  foreach pin [get_pins -of_objects [all_registers -clock [get_clocks $clock] -edge_triggered] -filter "name == CLK"] {
    set clocks [lmap other [get_property $pin clocks] { get_name $other }]
    if {$clock eq "clk_core" && "clk_ring" in $clocks} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  lassign [::xbar_top::spread $flops] early late
  set line [format "%s %s: %d top flops, clock arrival %.1f to %.1f ps, spread %.1f ps" \
    $corner $clock [llength $flops] $early $late [expr {$late - $early}]]
  puts $line
  puts $report $line
  if {$late - $early > $::env(TOP_SKEW_LIMIT)} {
    lappend failures [format "%s spreads %.1f ps over the top's flops at %s" $clock [expr {$late - $early}] $corner]
  }

  # Each tile's registers, at the pin's arrival plus the view's tree delay,
  # against the top's flops over the same columns. For clk_ring these are
  # the ring master's and the top registers' flops at the west end.
  foreach inst [lsort -dictionary [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]} }]] {
    set pin [get_pins $inst/$clock]
    set slew [get_property $pin slew_max_rise]
    set tile_early [expr {[get_property $pin arrival_min_rise] + [::xbar_top::tree_delay $liberty $clock min $slew]}]
    set tile_late [expr {[get_property $pin arrival_max_rise] + [::xbar_top::tree_delay $liberty $clock max $slew]}]
    set box [[$block findInst $inst] getBBox]
    set reach [expr {[$box dx] / 2 + 10 * [$block getDbUnitsPerMicron]}]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    set beside [lmap entry $flops { expr {$clock eq "clk_ring" || abs([lindex $entry 0] - $middle) <= $reach ? $entry : [continue]} }]
    lassign [::xbar_top::spread $beside] spine_early spine_late
    set skew [expr {max($tile_late - $spine_early, $spine_late - $tile_early)}]
    set line [format "%s %s %s: tile registers %.1f to %.1f ps, %d top flops beside it %.1f to %.1f ps, skew at most %.1f ps" \
      $corner $clock $inst $tile_early $tile_late [llength $beside] $spine_early $spine_late $skew]
    puts $line
    puts $report $line
    if {$skew > $::env(TOP_TILE_SKEW_LIMIT)} {
      lappend failures [format "%s from %s to the top's flops reaches %.1f ps at %s" $clock $inst $skew $corner]
    }
  }
}
close $report

if {[llength $failures]} {
  foreach failure $failures { puts "FAILED: $failure" }
  exit 1
}
puts "Clock skew checks passed at $corner"
