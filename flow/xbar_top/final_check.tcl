# Routed top checks

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set reports $::env(REPORTS_DIR)

# Link the timing graph first, so that the libraries' own warnings stay out of
# the log of the constraints
report_worst_slack -max

# Time both modes at both corners on the extracted parasitics. The kit has
# one set of extraction rules, so one file serves every scene.
set ::clock_tree_built 1
set_mode func
puts "Reading constraints $::env(TOP_SDC)"
read_sdc $::env(TOP_SDC)
puts "Constraints read"
source $::env(TOP_FLOW_DIR)/shift_mode.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef

# Count the agent and host inputs' hold budgets from the fast corner's
# register, as sign-off does, where the repairs did so too
if {[info exists ::env(TOP_HOLD_REFERENCE)]} { source $::env(TOP_FLOW_DIR)/hold_reference.tcl }
source $::env(TOP_FLOW_DIR)/report.tcl
foreach scene [sta::scenes] {
  set name [$scene name]
  report_checks -path_delay max -scenes $name -group_path_count 20 -digits 1 > $reports/6_setup_$name.rpt
  report_checks -path_delay min -scenes $name -group_path_count 20 -digits 1 > $reports/6_hold_$name.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_electrical.rpt
report_cell_usage -verbose > $reports/6_cell_usage.rpt

# Router markers after the last iteration
set failures {}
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
    set slack [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    if {$slack < 0} { lappend failures [format "%s %s slack %.1f ps" [$scene name] $side $slack] }
  }
}
source $::env(TOP_FLOW_DIR)/../spare_audit.tcl
if {[llength $failures]} {
  foreach failure $failures { puts "FAILED: $failure" }
  exit 1
}
puts "Routed top checks passed"
