# Repair behind the clock tree

# Read the constraints again, so that the port budgets count from the tree's
# mean arrival
set ::clock_tree_built 1
set_mode func
puts "Reading constraints $::env(TOP_SDC)"
read_sdc $::env(TOP_SDC)
puts "Constraints read"
source $::env(TOP_FLOW_DIR)/shift_mode.tcl
if {[info exists ::env(TOP_HOLD_REFERENCE)]} { source $::env(TOP_FLOW_DIR)/hold_reference.tcl }
set ::env(SCAN_ORDER_FILE) $::env(RESULTS_DIR)/scan_chains.txt
source $::env(TOP_FLOW_DIR)/../scan_regroup.tcl
estimate_parasitics -placement
puts "xbar_top: clock tree built"
source $::env(TOP_FLOW_DIR)/report.tcl

# Repair setup and hold at both corners in both modes
source $::env(TOP_FLOW_DIR)/delay_cells.tcl
# Leave hold to the repair on the global routes where TOP_CTS_SETUP_ONLY is set
if {[info exists ::env(TOP_CTS_SETUP_ONLY)]} {
  repair_timing_helper -setup
} else {
  repair_timing_helper
}

# Legalize the new cells inside the copy bands they stand in
source $::env(TOP_FLOW_DIR)/regroup.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "xbar_top: repaired behind the tree"
source $::env(TOP_FLOW_DIR)/report.tcl
report_checks -path_delay max -group_path_count 10 -digits 1 > $::env(REPORTS_DIR)/4_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $::env(REPORTS_DIR)/4_hold.rpt
set_mode func
