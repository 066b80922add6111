# Global route set-up

# Time both modes at both corners again, so that repair on the global routes
# keeps hold in scan shift too
set ::clock_tree_built 1
set_mode func
read_sdc $::env(RESULTS_DIR)/4_cts.sdc
source $::env(TOP_FLOW_DIR)/shift_mode.tcl
