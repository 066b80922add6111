# Clock arrival at the top's own flops

foreach file $::env(WC_NLDM_LIB_FILES) { read_liberty $file }
read_liberty $::env(SPREAD_TILE_LIB)
read_db $::env(SPREAD_DB)

# Time the tree as built, with the trunk layer's estimate, in the given mode
set ::clock_tree_built 1
read_sdc $::env(SPREAD_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
set_wire_rc -clock -layer $::env(TOP_CLOCK_LAYER)
estimate_parasitics -placement

# Write each own flop's early and late arrival and its place
set out [open $::env(SPREAD_OUT) w]
set count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [$pin instance]
  if {[string match "u_tile*" [get_full_name $inst]]} continue
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq ""} { error "clock_spread: no arrival at [get_full_name $pin]" }
  set box [[sta::sta_to_db_inst $inst] getBBox]
  puts $out [format "%s %.3f %.3f %.3f %.3f" [get_full_name $pin] $early $late \
    [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
  incr count
}
close $out
puts "clock_spread: $count flops written to $::env(SPREAD_OUT)"
