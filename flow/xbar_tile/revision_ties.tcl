# Revision tie cells kept

# The floorplan's tie repair would replace each revision bit's tie cell with
# a copy named after its load. Keep the named cells, so that the spare stage
# and a later metal-only fix find them.
set ties [get_cells u_ring_core.u_copy*.u_revision.u_bit*_tie]
if {[llength $ties] != 12} {
  utl::error FLW 945 "Found [llength $ties] revision tie cells, expected 4 in each of the 3 copies."
}
set_dont_touch $ties
puts "Revision tie cells kept: [llength $ties]"
