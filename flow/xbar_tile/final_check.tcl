# Routed tile checks

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# Link the timing graph first, so that the libraries' own warnings stay out of
# the log of the constraints
report_worst_slack -max

# Time both modes at both corners on the extracted parasitics
set ::clock_tree_built 1
set_mode func
puts "Reading constraints $::env(TILE_FUNC_SDC)"
read_sdc $::env(TILE_FUNC_SDC)
puts "Constraints read"
source $::env(TILE_FLOW_DIR)/shift_mode.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef
source $::env(TILE_FLOW_DIR)/report.tcl
set reports $::env(REPORTS_DIR)
foreach scene [sta::scenes] {
  set name [$scene name]
  report_checks -path_delay max -scenes $name -group_path_count 20 -digits 1 > $reports/6_setup_$name.rpt
  report_checks -path_delay min -scenes $name -group_path_count 20 -digits 1 > $reports/6_hold_$name.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_electrical.rpt
report_cell_usage -verbose > $reports/6_cell_usage.rpt

# Skew of each clock within the specification's limit, in every scene
set failures {}
foreach scene [sta::scenes] {
  with_output_to_variable text { report_clock_latency -scenes [$scene name] -digits 1 }
  foreach {line clock} [regexp -all -inline -line {^Clock (\S+)$} $text] {
    set start [string first $line $text]
    set rest [string range $text [expr {$start + [string length $line]}] end]
    if {[regexp {^(.*?)\nClock } $rest -> body]} { set rest $body }
    foreach skew [regexp -all -inline -line {^\s+([0-9.]+) skew$} $rest] {
      if {[string is double -strict $skew] && $skew > $::env(TILE_SKEW_LIMIT)} {
        lappend failures "skew of $clock in [$scene name] is $skew ps"
      }
    }
  }
}

# No register and no clock cell in the pin strip above the fences
set block [ord::get_db_block]
set strip_bottom [[$block getCoreArea] yMin]
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] { set strip_bottom [expr {max($strip_bottom, [$box yMax])}] }
}
set in_strip 0
foreach inst [$block getInsts] {
  if {[[$inst getBBox] yMax] <= $strip_bottom} continue
  set clock [$inst findITerm CLK]
  set clocked [expr {$clock ne "NULL"}]

  # Skip a spare flop while its clock pin stays on its group's tie net
  if {$clocked && [$clock getNet] ne "NULL" && [string match spare_g*_low* [[$clock getNet] getName]]} { set clocked 0 }
  set output [$inst getFirstOutput]
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} { set clocked 1 }
  if {$clocked} {
    incr in_strip
    if {$in_strip <= 5} { puts "In the pin strip: [$inst getName]" }
  }
}
puts "Figures: $in_strip registers and clock cells in the pin strip"
if {$in_strip} { lappend failures "$in_strip registers and clock cells in the pin strip" }

# Router's markers after the last iteration
set markers 0
set channel [open $reports/5_route_drc.rpt]
foreach line [split [read $channel] \n] {
  if {[string match "violation type:*" $line]} { incr markers }
}
close $channel
puts "Figures: $markers router markers"
if {$markers} { lappend failures "$markers router markers" }

foreach scene [sta::scenes] {
  foreach side {max min} {
    if {[sta::worst_slack_scene $scene $side] < 0} { lappend failures "[$scene name] $side slack below 0" }
  }
}
source $::env(TILE_FLOW_DIR)/../spare_audit.tcl
if {[llength $failures]} {
  foreach failure $failures { puts "FAILED: $failure" }
  exit 1
}
puts "Routed tile checks passed"
