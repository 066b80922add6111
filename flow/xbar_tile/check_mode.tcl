# Placed tile constraints of one sign-off mode

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_6_place_repaired.odb
puts "Reading constraints $::env(TILE_MODE_SDC)"
read_sdc $::env(TILE_MODE_SDC)
puts "Constraints read"
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Constraints cover every endpoint and clock pin in this mode, spare flops
# aside
source $::env(TILE_FLOW_DIR)/../spare_clock.tcl
set report $::env(REPORTS_DIR)/3_6_check_$::env(TILE_MODE).rpt
check_setup -verbose > $report
set channel [open $report]
set text [string trim [without_spare_clocks [ord::get_db_block] [read $channel]]]
close $channel
puts "Spare flop clock pins tied low: $::spare_clocks"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
if {[string trim $text] ne ""} {
  puts $text
  puts "FAILED: the $::env(TILE_MODE) constraints leave gaps (see $report)"
  exit 1
}
puts "Constraints of $::env(TILE_MODE) clean"
