# Top clock tree set-up

set block [ord::get_db_block]

# Estimate clock wires on the trunk layer. The platform's value is about four
# times M6's resistance and overstates the insertion delay.
set_wire_rc -clock -layer $::env(TOP_CLOCK_LAYER)

# Report each clock's sinks: the top's registers and the tiles' clock pins
foreach clock [all_clocks] {
  set registers [llength [all_registers -clock $clock -clock_pins]]
  set tiles [llength [get_pins -quiet -of_objects [get_cells u_tile*] -filter "name == [get_name $clock]"]]
  puts [format "xbar_top: clock %s reaches %d registers and %d tile clock pins" [get_name $clock] $registers $tiles]
}

# Build with LVT buffers, with skew and slew bounded
set ::env(CTS_ARGS) [list -buf_list $::env(TOP_CLOCK_BUFFERS) \
  -max_skew $::env(TOP_CLOCK_SKEW) -max_slew $::env(TOP_CLOCK_SLEW)]
puts "xbar_top: tree options $::env(CTS_ARGS)"
