# Tile hand-off views

# Load one corner's libraries alone. With several corners in one session the
# fast view takes the slow clock-to-output, which hides hold misses at the top.
set view $::env(TILE_VIEW)
array set libraries {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES}
if {$view ne "lef"} {
  foreach file $::env($libraries($view)) { read_liberty $file }
}
read_db $::env(RESULTS_DIR)/6_final.odb

# Write the abstract: pins, obstructions over every used layer, supply pins
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(TILE_VIEW_OUT)
  exit
}

# Time the routed tile from constraints without the driving cells, which the
# model would otherwise count into every arc of the ports
set ::clock_tree_built 1
puts "Reading constraints $::env(TILE_VIEW_SDC)"
read_sdc $::env(TILE_VIEW_SDC)
puts "Constraints read"
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
report_clock_latency -digits 1
set library xbar_tile_$view
if {[info exists ::env(TILE_VIEW_LIBRARY)]} { set library $::env(TILE_VIEW_LIBRARY) }
write_timing_model -library_name $library -cell_name xbar_tile $::env(TILE_VIEW_OUT)
