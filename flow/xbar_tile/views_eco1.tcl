# Tile hand-off views with a checked minimum period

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

# Write the model
set library xbar_tile_$view
if {[info exists ::env(TILE_VIEW_LIBRARY)]} { set library $::env(TILE_VIEW_LIBRARY) }
write_timing_model -library_name $library -cell_name xbar_tile $::env(TILE_VIEW_OUT)

# Read back each clock pin's minimum period and the slews of its tables
set template ""
set pin ""
set indexes {}
set tables {}
set periods {}
set channel [open $::env(TILE_VIEW_OUT)]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*lu_table_template\((\w+)\)} $line -> template]} continue
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} { set template "" }
  if {$template ne "" && [regexp {^\s*index_1\("([^"]+)"\)} $line -> points]} { dict set indexes $template [split $points ,] }
  if {[regexp {^\s*cell_rise\((\w+)\)} $line -> table]} { dict set tables $pin $table }
  if {[regexp {timing_type : minimum_period;} $line]} { set period_pin $pin }
  if {[info exists period_pin] && [regexp {values\("([0-9.]+)"\)} $line -> period]} {
    dict set periods $period_pin $period
    unset period_pin
  }
}
close $channel
if {![dict exists $periods clk_core]} {
  file delete $::env(TILE_VIEW_OUT)
  error "The model of $view gives clk_core no minimum period"
}

# Check each period against the clock's own register paths. The model takes
# the largest period over the slews that index the clock pin's tables, so the
# check sweeps the port's slew over the same points. Port paths and crossings
# stay out of both figures.
dict for {clock period} $periods {
  set ideal [expr {[sta::find_clk_min_period [get_clocks $clock] 0] * 1e12}]
  set own 0.0
  foreach slew [dict get $indexes [dict get $tables $clock]] {
    set_input_transition $slew [get_ports $clock]
    set at_slew [expr {[sta::find_clk_min_period [get_clocks $clock] 0] * 1e12}]
    if {$at_slew > $own} {
      set own $at_slew
      set worst_slew $slew
    }
  }
  puts [format "Minimum period of %s: model %.3f ps, register paths %.3f ps at a %.3f ps clock slew, %.3f ps at an ideal port" \
    $clock $period $own $worst_slew $ideal]
  if {abs($own - $period) > 0.01} {
    file delete $::env(TILE_VIEW_OUT)
    error "The model's minimum period of $clock ($period ps) is not that of its register paths ([format %.3f $own] ps)"
  }
}
puts "Minimum periods checked"
