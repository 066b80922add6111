# Tile placement

source [file dirname [info script]]/plan.tcl

# Place the tiles on both sides of the spine and fix them
set plan [::xbar_top::geometry]
foreach tile [dict get $plan tiles] {
  lassign $tile name x y orient
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "xbar_top: no tile instance $name"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  puts [format "xbar_top: %s at (%.3f, %.3f) %s" $name $x $y $orient]
}

# Check that every tile is placed and none is left over
set tiles 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "xbar_tile"} {
    incr tiles
  }
}
if {$tiles != [llength [dict get $plan tiles]]} {
  error "xbar_top: $tiles tile instances, [llength [dict get $plan tiles]] planned"
}
