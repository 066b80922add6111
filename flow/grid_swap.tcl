# Power grid swap

# Replace the supply nets' straps and vias of a placed database with those of
# another grid script, and change nothing else
read_db $::env(GRID_DB)
set block [ord::get_db_block]
set removed 0
set removed_pins 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set shapes {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  # Remove the pins that the grid drew on its straps too: the grid builder
  # keeps any supply pin it finds, and draws no strap where one stands
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set drawn 0
      foreach box [$bpin getBoxes] {
        set shape [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[lsearch -exact $shapes $shape] >= 0} { set drawn 1 }
      }
      if {$drawn} {
        odb::dbBPin_destroy $bpin
        incr removed_pins
      }
    }
  }
  foreach wire [$net getSWires] {
    incr removed [llength [$wire getWires]]
    odb::dbSWire_destroy $wire
  }
}
puts "grid_swap: removed $removed grid shapes and $removed_pins pins drawn on them"

# Build the other grid
puts "grid_swap: building the grid of $::env(GRID_SCRIPT)"
source $::env(GRID_SCRIPT)
pdngen
set added 0
array set layers {}
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    incr added [llength [$wire getWires]]
    foreach box [$wire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      incr layers($layer)
    }
  }
}
if {$added == 0} {
  error "grid_swap: the grid script built no shapes"
}
puts "grid_swap: built $added grid shapes, straps and rails by layer: [lsort -stride 2 [array get layers]]"
write_db $::env(GRID_DB_OUT)
