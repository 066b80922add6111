# Scrub step registers

source [file dirname [info script]]/plan.tcl

set block [ord::get_db_block]
set plan [::xbar_top::geometry]
lassign [::xbar_top::site] site_width row_height
lassign [dict get $plan core] core_x0

# Fix each copy's step register of tile i in its band, level with the tile's
# scrub_step pin. The sequencer sits at the west end, and its step registers
# would follow it there, leaving the voted step a wire of up to 450 um in the
# cycle after the register. Beside the pin, that wire lies before the
# register, where the cycle has room for it.
set bands {}
foreach band [dict get $plan bands] {
  lassign $band copy y0 y1
  dict set bands $copy [expr {$y0 + floor(($y1 - $y0) / $row_height / 2) * $row_height}]
}

proc supply_y {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER"} {
      return [[$iterm getBBox] yMin]
    }
  }
  error "xbar_top: [$inst getName] has no power pin"
}

set placed 0
foreach inst [$block getInsts] {
  if {![regexp {u_scrub_sequencer\.u_copy([0-2])/step\\?\[([0-7])\\?\]} [$inst getName] -> copy tile]} continue
  set pin [[$block findInst u_tile$tile] findITerm scrub_step]
  set box [$pin getBBox]
  set x [::xbar_top::microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [dict get $bands $copy]
  set width [::xbar_top::microns [[$inst getMaster] getWidth]]

  # find the nearest free sites in that row, away from the taps
  set taken {}
  set tap ""
  foreach other [$block getInsts] {
    if {![$other isFixed] || [[$other getMaster] isBlock]} continue
    set other_box [$other getBBox]
    if {abs([::xbar_top::microns [$other_box yMin]] - $y) > 0.001} continue
    lappend taken [list [::xbar_top::microns [$other_box xMin]] [::xbar_top::microns [$other_box xMax]]]
    if {[[$other getMaster] getType] eq "CORE_WELLTAP"} {
      set tap $other
    }
  }
  set start [expr {$core_x0 + [::xbar_top::snap [expr {$x - $width / 2 - $core_x0}] $site_width]}]
  for {set step 0} {$step < 200} {incr step} {
    set left [expr {$start + (($step % 2) ? -1 : 1) * (($step + 1) / 2) * $site_width}]
    set free 1
    foreach span $taken {
      if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} {
        set free 0
        break
      }
    }
    if {$free} break
  }
  if {!$free} {
    error "xbar_top: no free place for [$inst getName]"
  }
  # Orient it so that its power pin lies on the same rail as a tap's in that row
  if {$tap eq ""} {
    error "xbar_top: no tap in the row of [$inst getName]"
  }
  foreach orient {R0 MX} {
    $inst setOrient $orient
    $inst setLocation [::xbar_top::dbu $left] [::xbar_top::dbu $y]
    if {[supply_y $inst] == [supply_y $tap]} break
  }
  if {[supply_y $inst] != [supply_y $tap]} {
    error "xbar_top: no orientation of [$inst getName] meets the rails"
  }
  $inst setPlacementStatus FIRM
  incr placed
}
puts "xbar_top: $placed scrub step registers fixed beside their tiles' pins"
if {$placed != 24} {
  error "xbar_top: $placed scrub step registers found, 24 expected"
}
