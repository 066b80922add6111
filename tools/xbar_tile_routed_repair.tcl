# Repair of the place-and-route tool on extracted routes

# Repair, route again and extract in rounds, and take back a round that loses
repair_routed_timing -hold_margin $::env(TILE_HOLD_MARGIN) -extract_args [list -ext_model_file $::env(RCX_RULES)]
