# Repair on the global routes

puts "xbar_top: globally routed"
source $::env(TOP_FLOW_DIR)/report.tcl

# Count the port budgets from the mean clock arrival on the global routes. The
# stage's constraints name the register that stood at the mean on the
# placement's estimates, which here arrives 18 ps before the new mean and made
# hold repair pad the agent inputs against an early launch.

# Show each read only its own mode's scenes. The shift scenes time the ring
# registers on clk_core, and with them loaded the constraints' mean-arrival
# search took a ring register as clk_core's reference in function, which has
# no clk_core arrival there, so every func port budget lost the tree's latency.
namespace eval ::xbar_top {}
rename sta::scenes ::xbar_top::all_scenes
proc sta::scenes {} {
  set kept {}
  foreach scene [::xbar_top::all_scenes] {
    if {[string match shift_* [$scene name]] == ($::xbar_top::reading eq "shift")} { lappend kept $scene }
  }
  return $kept
}
set_mode func
set ::xbar_top::reading func
read_sdc $::env(TOP_SDC)
set ::xbar_top::reading shift
read_sdc -mode shift $::env(TOP_SHIFT_SDC)
rename sta::scenes {}
rename ::xbar_top::all_scenes sta::scenes
if {[info exists ::env(TOP_HOLD_REFERENCE)]} { source $::env(TOP_FLOW_DIR)/hold_reference.tcl }
set_mode func
puts "xbar_top: port budgets from the mean arrival on the global routes"
source $::env(TOP_FLOW_DIR)/report.tcl

# Repair slew, load, setup and hold on the routes' parasitics in both modes
global_route -start_incremental
source $::env(TOP_FLOW_DIR)/delay_cells.tcl
repair_design_helper

# Repair hold here to another margin where TOP_GRT_HOLD_MARGIN names one
if {[info exists ::env(TOP_GRT_HOLD_MARGIN)]} { set ::env(HOLD_SLACK_MARGIN) $::env(TOP_GRT_HOLD_MARGIN) }
repair_timing_helper

# Legalize the new cells inside the copy bands and route what moved
source $::env(TOP_FLOW_DIR)/regroup.tcl
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
estimate_parasitics -global_routing
puts "xbar_top: repaired on the global routes"
source $::env(TOP_FLOW_DIR)/report.tcl
report_checks -path_delay max -group_path_count 10 -digits 1 > $::env(REPORTS_DIR)/5_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $::env(REPORTS_DIR)/5_hold.rpt
set_mode func
