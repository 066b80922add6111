# Repair behind the clock tree

source $::env(TILE_FLOW_DIR)/clock_fences.tcl

# Read the constraints again, now in a mode of their own, so that the port
# budgets count from the tree's mean arrival
set ::clock_tree_built 1
set_mode func
puts "Reading constraints $::env(TILE_SDC)"
read_sdc $::env(TILE_SDC)
puts "Constraints read"
source $::env(TILE_FLOW_DIR)/shift_mode.tcl
source $::env(TILE_FLOW_DIR)/../scan_regroup.tcl
estimate_parasitics -placement
puts "Clock tree built"
source $::env(TILE_FLOW_DIR)/report.tcl

# Repair setup and hold at both corners in both modes
source $::env(TILE_FLOW_DIR)/delay_cells.tcl
repair_timing_helper

# Legalize the new cells inside their copies' fences
source $::env(TILE_FLOW_DIR)/regroup.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "Repaired behind the tree"
source $::env(TILE_FLOW_DIR)/report.tcl
report_checks -path_delay max -group_path_count 10 -digits 1 > $::env(REPORTS_DIR)/4_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $::env(REPORTS_DIR)/4_hold.rpt
set_mode func
