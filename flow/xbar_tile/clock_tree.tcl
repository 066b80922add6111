# Clock tree set-up

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Estimate clock wires on the trunk layer. The platform's default value is
# about 2.7 times M5's resistance and overstates insertion delay.
set_wire_rc -clock -layer $::env(TILE_CLOCK_LAYER)

# Let clk_core through the test clock mux while the tree is built, so that the
# ring domain's branch behind the mux is balanced against clk_core's registers
# for scan shift as well as against clk_ring. The constraints are read again
# behind the tree.
unset_case_analysis [get_ports $::env(TILE_TEST_MODE)]

# The pin strip starts above the fence nearest the spine edge
set strip_bottom [$core yMin]
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] { set strip_bottom [expr {max($strip_bottom, [$box yMax])}] }
}
puts [format "Pin strip: y above %.3f um" [expr {double($strip_bottom) / $micron}]]

# Find each clock's sinks, gates and entry port, and refuse a sink in the strip
set failures 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sinks [all_registers -clock $clock -clock_pins]
  set gates 0
  set in_strip 0
  set low [$core yMax]
  set high [$core yMin]
  foreach pin $sinks {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set y [lindex [$inst getLocation] 1]
    set low [expr {min($low, $y)}]
    set high [expr {max($high, $y)}]
    if {$y + [[$inst getMaster] getHeight] > $strip_bottom} { incr in_strip }
  }
  set port [$block findBTerm [get_name [lindex [get_property $clock sources] 0]]]
  foreach iterm [[$port getNet] getITerms] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} { incr gates }
  }
  set entry [$port getBBox]
  puts [format "Clock %s: %d register sinks between y %.2f and %.2f um, %d clock gates, entry at x %.2f y %.2f um" \
    $name [llength $sinks] [expr {double($low) / $micron}] [expr {double($high) / $micron}] $gates \
    [expr {double([$entry xMin]) / $micron}] [expr {double([$entry yMin]) / $micron}]]
  if {$in_strip} {
    puts "FAILED: $in_strip sinks of $name lie in the pin strip"
    incr failures
  }
  if {[$entry yMin] != [[$block getDieArea] yMin]} {
    puts "FAILED: $name does not enter at the back edge"
    incr failures
  }
}
if {$failures} {
  utl::error FLW 940 "The clock sinks or entries break the floorplan."
}

# Build with LVT buffers, with skew and slew bounded by the tool's settings
set ::env(CTS_ARGS) [list -buf_list $::env(TILE_CLOCK_BUFFERS)]
source $::env(TILE_CLOCK_SETTINGS)
puts "Tree options: $::env(CTS_ARGS)"
