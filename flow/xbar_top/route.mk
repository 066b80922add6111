# Spine top routing and finishing settings

# Global route: repair again on the routes' parasitics in both modes, by the
# top's own hook, which keeps new cells in the copy bands they stand in
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_route.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/post_global_route.tcl
