# Switch tile routing and finishing settings

# Global route: repair again on the routes' parasitics, in both modes, by the
# tile's own hook, which keeps new cells in the fences they stand in
export PRE_GLOBAL_ROUTE_TCL = $(TILE_FLOW_DIR)/global_route.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TILE_FLOW_DIR)/post_global_route.tcl

# Detailed route, then repair on the extracted routes in both modes
export POST_DETAIL_ROUTE_TCL = $(TILE_FLOW_DIR)/post_route.tcl

# Routed checks: the sign-off modes' constraints and the specification's skew
export TILE_FUNC_SDC = $(TILE_ROOT)/constraints/xbar_tile_func.sdc
export TILE_SKEW_LIMIT = 80
