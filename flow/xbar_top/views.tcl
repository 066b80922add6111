# Top hand-off views

# Load one corner's libraries alone. With several corners in one session the
# fast view takes the slow clock-to-output, which hides hold misses above.
set view $::env(TOP_VIEW)
array set libraries {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES}
array set tile_views [list slow $::env(TOP_TILE_LIB) typical $::env(TOP_TILE_TYPICAL_LIB) fast $::env(TOP_TILE_FAST_LIB)]
if {$view ne "lef"} {
  foreach file $::env($libraries($view)) { read_liberty $file }
  set tile_view $tile_views($view)
  if {[info exists ::env(TOP_VIEW_TILE_LIB)]} { set tile_view $::env(TOP_VIEW_TILE_LIB) }
  read_liberty $tile_view
}
read_db $::env(RESULTS_DIR)/6_final.odb

# Write the abstract: pins, obstructions over every used layer, supply pins
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(TOP_VIEW_OUT)
  exit
}

# Link the timing graph first, so that the models' own warnings stay out of
# the log of the constraints
report_worst_slack -max

# Time the routed top from constraints without the driving cells, which the
# model would otherwise count into every arc of the ports
set ::clock_tree_built 1
puts "Reading constraints $::env(TOP_VIEW_SDC)"
read_sdc $::env(TOP_VIEW_SDC)
puts "Constraints read"
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
report_clock_latency -digits 1
set library xbar_top_$view
if {[info exists ::env(TOP_VIEW_LIBRARY)]} { set library $::env(TOP_VIEW_LIBRARY) }
write_timing_model -library_name $library -cell_name xbar_top $::env(TOP_VIEW_OUT)
