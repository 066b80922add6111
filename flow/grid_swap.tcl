# Power grid swap

# Replace the supply nets' straps and vias of a placed database with those of
# another grid script, and change nothing else
read_db $::env(GRID_DB)
set block [ord::get_db_block]
set removed 0
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    incr removed [llength [$wire getWires]]
    odb::dbSWire_destroy $wire
  }
}
puts "grid_swap: removed $removed grid shapes"

# Build the other grid
puts "grid_swap: building the grid of $::env(GRID_SCRIPT)"
source $::env(GRID_SCRIPT)
pdngen
set added 0
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    incr added [llength [$wire getWires]]
  }
}
if {$added == 0} {
  error "grid_swap: the grid script built no shapes"
}
puts "grid_swap: built $added grid shapes"
write_db $::env(GRID_DB_OUT)
