# Repair on the routed tile

# Time both modes at both corners on extracted parasitics, and mend the hold
# that detailed routing took below the aim of the repair on global routes
set ::clock_tree_built 1
set_mode func
read_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
source $::env(TILE_FLOW_DIR)/shift_mode.tcl
set_propagated_clock [all_clocks]
source $::env(TILE_FLOW_DIR)/delay_cells.tcl
source $::env(TILE_ROUTED_REPAIR)
puts "Repaired on the routes"
source $::env(TILE_FLOW_DIR)/report.tcl
set_mode func
