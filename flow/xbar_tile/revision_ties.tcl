# Revision tie cells kept

# The floorplan's tie repair would replace each revision bit's tie cell with
# a copy named after its load. Keep the named cells, so that the spare stage
# and a later metal-only fix find them.
set ties {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^u_ring_core\.u_copy[0-2]/u_revision\.u_bit[0-3]_tie$} [$inst getName]]} {
    lappend ties $inst
  }
}
if {[llength $ties] != 12} {
  utl::error FLW 945 "Found [llength $ties] revision tie cells, expected 4 in each of the 3 copies."
}
foreach tie $ties {
  $tie setDoNotTouch 1
}
puts "Revision tie cells kept: [llength $ties]"
