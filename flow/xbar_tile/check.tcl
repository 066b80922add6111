# Placed tile checks

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_6_place_repaired.odb
puts "Reading constraints $::env(TILE_SDC)"
read_sdc $::env(TILE_SDC)
puts "Constraints read"
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set failures {}

# Read back a report and fail on any warning in it
proc clean_report {file what} {
  upvar failures failures
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {[regexp -nocase -line {^.*(warning|error).*$} $text line]} {
    lappend failures "$what: $line (see $file)"
  }
}

source $::env(TILE_FLOW_DIR)/../spare_clock.tcl

# Constraints cover every endpoint and clock pin, spare flops aside
check_setup -verbose > $reports/3_6_check_setup.rpt
set channel [open $reports/3_6_check_setup.rpt]
set section ""
set spare_clocks 0
foreach line [split [read $channel] \n] {
  if {[regexp {unclocked register/latch pins} $line]} {
    set section unclocked
  } elseif {[regexp -nocase {warning|error} $line]} {
    set section ""
    lappend failures "constraints: $line (see $reports/3_6_check_setup.rpt)"
  } elseif {$section eq "unclocked" && [regexp {^\s+(\S+)$} $line -> name]} {
    if {[spare_clock $block $name]} {
      incr spare_clocks
    } else {
      lappend failures "constraints: $name is unclocked (see $reports/3_6_check_setup.rpt)"
    }
  }
}
close $channel
puts "Spare flop clock pins tied low: $spare_clocks"
report_checks -unconstrained -format end -path_delay max > $reports/3_6_unconstrained.rpt

# Every cell pin of a supply is on its net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 10} { puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
    }
  }
}
if {$open_supplies} { lappend failures "$open_supplies supply pins unconnected" }
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "power grid of $net: $message"
  }
}

# Macros lie inside the core, in a legal orientation, fixed
set macros 0
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} || [$inst getOrient] ni {R0 MX MY R180}
      || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] is not placed legally"
  }
}
puts "Macros: $macros"
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

# Cells and area
set cells 0
set taps 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  } else {
    incr taps
  }
}
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
puts [format "Placed cells: %d, %.0f um2, %.1f%% of the core, and %d physical cells" \
  $cells [expr {$area / $micron / $micron}] [expr {100.0 * $area / $core_area}] $taps]

# Timing at the slow corner
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 1 \
  > $reports/3_6_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/3_6_hold.rpt

# Placed layout for the early sign-off and a netlist for the equivalence check
write_def $::env(RESULTS_DIR)/xbar_tile_placed.def.new
write_verilog -remove_cells $::env(TAP_CELL_NAME) $::env(RESULTS_DIR)/xbar_tile_placed.v

if {[llength $failures]} {
  foreach failure $failures { puts "FAILED: $failure" }
  exit 1
}
puts "Placed tile checks passed"
