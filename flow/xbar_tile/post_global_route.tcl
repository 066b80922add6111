# Repair on the global routes

puts "Globally routed"
source $::env(TILE_FLOW_DIR)/report.tcl

# Repair slew, load, setup and hold on the routes' parasitics in both modes
global_route -start_incremental
source $::env(TILE_FLOW_DIR)/delay_cells.tcl
repair_design_helper
repair_timing_helper

# Legalize the new cells inside their copies' fences and route what moved
source $::env(TILE_FLOW_DIR)/regroup.tcl
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
estimate_parasitics -global_routing
puts "Repaired on the global routes"
source $::env(TILE_FLOW_DIR)/report.tcl
report_checks -path_delay max -group_path_count 10 -digits 1 > $::env(REPORTS_DIR)/5_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $::env(REPORTS_DIR)/5_hold.rpt
set_mode func
