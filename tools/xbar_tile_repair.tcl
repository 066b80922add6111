# Repair settings of the place-and-route tool

# Close every end that can meet, even while a few paths miss far
set_opt_config -close_reachable 1
