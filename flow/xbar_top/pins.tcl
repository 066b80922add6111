# Top pin placement

source [file dirname [info script]]/plan.tcl

set block [ord::get_db_block]
lassign [dict get [::xbar_top::geometry] die] die_x0 die_y0 die_x1 die_y1
set track_pitch 0.064
set track_offset 0.016
set pin_length 0.5

# Put each agent's pins on the die edge behind its tile, at the x of the tile
# pin that the same bit reaches through its spine stage, so that every bit
# runs straight over the tile on M7.
# Agent 2i is on port 1 of tile i and agent 2i+1 on port 2.
set edges {south {} north {}}
for {set agent 0} {$agent < 16} {incr agent} {
  set tile [expr {$agent / 2}]
  set port [expr {1 + $agent % 2}]
  set inst [$block findInst u_tile$tile]
  set edge [expr {$tile < 4 ? "south" : "north"}]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp [format {^ag%02d_(rx|tx)_(.*)$} $agent] $name -> direction rest]} continue
    set iterm [$inst findITerm "$direction$port\_$rest"]
    if {$iterm eq "NULL"} {
      error "xbar_top: no tile pin behind $name"
    }
    set box [$iterm getBBox]
    set x [::xbar_top::microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    dict lappend edges $edge [list $x $name]
  }
}

# Spread pins that would share a track, keeping their order
foreach edge {south north} {
  set pins [lsort -real -index 0 [dict get $edges $edge]]
  set y [expr {$edge eq "south" ? $die_y0 + $pin_length / 2 : $die_y1 - $pin_length / 2}]
  set last -1e9
  foreach pin $pins {
    lassign $pin x name
    set x [::xbar_top::snap [expr {$x - $track_offset}] $track_pitch]
    set x [expr {max($x + $track_offset, $last + 2 * $track_pitch)}]
    place_pin -pin_name $name -layer M7 -location [list $x $y] -pin_size [list 0.032 $pin_length]
    set last $x
  }
  puts "xbar_top: [llength $pins] agent pins on the $edge edge"
}

# West edge, bottom to top: half the host port, the scan chains of the tiles
# below the spine, test controls, core reset, the clocks level with the
# spine, the ring reset, the scan chains of the tiles above and the other
# half of the host port. The scan pins stay near the middle, where the
# flops that end the chains sit at the west end.
set host {}
foreach bterm [$block getBTerms] {
  if {[string match host_* [$bterm getName]]} {
    lappend host [$bterm getName]
  }
}
set host [lsort -dictionary $host]
set half [expr {[llength $host] / 2}]
set west [lrange $host 0 [expr {$half - 1}]]
for {set chain 0} {$chain < 8} {incr chain} {
  lappend west "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend west scan_en test_mode rst_core_n clk_core clk_ring rst_ring_n
for {set chain 8} {$chain < 16} {incr chain} {
  lappend west "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend west {*}[lrange $host $half end]

# Spread them evenly between the edge strips on M4 tracks
set margin 8.0
set west_pitch [expr {($die_y1 - $die_y0 - 2 * $margin) / ([llength $west] - 1)}]
set y [expr {$die_y0 + $margin}]
foreach name $west {
  if {[$block findBTerm $name] eq "NULL"} {
    error "xbar_top: no port $name"
  }
  set y_pin [expr {[::xbar_top::snap [expr {$y - 0.012}] 0.048] + 0.012}]
  place_pin -pin_name $name -layer M4 -location [list [expr {$die_x0 + $pin_length / 2}] $y_pin] \
    -pin_size [list $pin_length 0.024]
  set y [expr {$y + $west_pitch}]
}
puts "xbar_top: [llength $west] pins on the west edge"

# Check that every port has a place
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "xbar_top: [llength $unplaced] ports without a place, such as [lindex $unplaced 0]"
}
