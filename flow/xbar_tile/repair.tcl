# Placed tile repair

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_5_place_dp.odb
read_sdc $::env(TILE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source_env_var_if_exists TILE_REPAIR_SETTINGS
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -digits 1 \
  > $::env(REPORTS_DIR)/3_6_unrepaired_setup.rpt

# Repair setup in the functional mode at the slow corner; hold waits for the
# clock tree
repair_timing -setup -repair_tns 100 -verbose

# Legalize the new cells inside their copies' fences
source $::env(TILE_FLOW_DIR)/regroup.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
write_db $::env(RESULTS_DIR)/3_6_place_repaired.odb
