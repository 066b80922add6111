# Spine top floorplan geometry

# The flow sources its hooks inside procedures, so everything shared here
# lives in the namespace xbar_top.
namespace eval ::xbar_top {
  # widths in um, heights in placement rows
  variable west_width 20.0
  variable channel_width 8.0
  variable east_width 4.0
  variable edge_rows 30
  variable spine_rows 74
  variable margin_sites 10
  variable margin_rows 1

  # spine sub-bands in rows, from each tile edge inward
  variable voter_rows 5
  variable copy_rows 12
  variable gap_rows 12

  # bumps
  variable bump_pitch 50.0
  variable bump_size 16.0

  # the tiles in spine order, below the spine west to east, above it east to west
  variable bottom_tiles {u_tile0 u_tile1 u_tile2 u_tile3}
  variable top_tiles {u_tile7 u_tile6 u_tile5 u_tile4}
}

proc ::xbar_top::microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db] getDbuPerMicron]}]
}

proc ::xbar_top::dbu {microns} {
  return [expr {round($microns * [[ord::get_db] getDbuPerMicron])}]
}

proc ::xbar_top::site {} {
  foreach lib [[ord::get_db] getLibs] {
    foreach site [$lib getSites] {
      if {[$site getName] eq $::env(PLACE_SITE)} {
        return [list [microns [$site getWidth]] [microns [$site getHeight]]]
      }
    }
  }
  error "xbar_top: no site $::env(PLACE_SITE)"
}

proc ::xbar_top::tile_master {} {
  set master [[ord::get_db] findMaster xbar_tile]
  if {$master eq "NULL"} {
    error "xbar_top: the tile's LEF is not loaded"
  }
  return $master
}

# Round up to a whole number of steps, with a little slack for float noise
proc ::xbar_top::snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc ::xbar_top::snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# Find on which edges the tile has its link pins and in which order its ports
# run, and pick the orientations that face them to the spine in port order.
proc ::xbar_top::orientations {} {
  set master [tile_master]
  set height [microns [$master getHeight]]
  foreach name {rx0_valid rx3_valid} {
    set pin_box [[$master findMTerm $name] getBBox]
    set center_x($name) [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set center_y($name) [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  }
  set links_north [expr {$center_y(rx0_valid) > $height / 2}]
  set port0_west [expr {$center_x(rx0_valid) < $center_x(rx3_valid)}]
  set below [dict get {11 R0 01 MX 10 MY 00 R180} "$links_north$port0_west"]
  set above [dict get {R0 R180 MX MY MY MX R180 R0} $below]
  variable told
  if {$below ne "R0" && ![info exists told]} {
    puts "xbar_top: deviation: the tile's link pins are not on its north edge in port order at R0, so the tiles are placed at $below and $above"
    set told 1
  }
  return [list $below $above]
}

# Die, core, tile places and spine bands in um, all on the site and row grid
proc ::xbar_top::geometry {} {
  variable west_width
  variable channel_width
  variable east_width
  variable edge_rows
  variable spine_rows
  variable margin_sites
  variable margin_rows
  variable voter_rows
  variable copy_rows
  variable gap_rows
  variable bottom_tiles
  variable top_tiles

  lassign [site] site_width row_height
  set master [tile_master]
  set tile_width [microns [$master getWidth]]
  set tile_height [microns [$master getHeight]]
  lassign [orientations] below above

  # Put tile origins on a common multiple of the site width and the pin
  # layer's pitch, so that the tile pins stay on tracks in both orientations.
  set site_dbu [dbu $site_width]
  set pin_pitch [[[[ord::get_db] getTech] findLayer M5] getPitch]
  set a $site_dbu
  set b $pin_pitch
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  set column_grid [microns [expr {$site_dbu / $a * $pin_pitch}]]

  set core_x0 [expr {$margin_sites * $site_width}]
  set core_y0 [expr {$margin_rows * $row_height}]
  set column_pitch [snap_up [expr {$tile_width + $channel_width}] $column_grid]
  set first_column [snap_up [expr {$core_x0 + $west_width}] $column_grid]
  set bottom_y [expr {$core_y0 + $edge_rows * $row_height}]
  set spine_y0 [expr {$bottom_y + [snap_up $tile_height $row_height]}]
  set spine_y1 [expr {$spine_y0 + $spine_rows * $row_height}]
  set top_y $spine_y1

  set tiles {}
  foreach row [list $bottom_tiles $top_tiles] y [list $bottom_y $top_y] orient [list $below $above] {
    set column 0
    foreach name $row {
      lappend tiles [list $name [expr {$first_column + $column * $column_pitch}] $y $orient]
      incr column
    }
  }

  set core_x1 [snap_up [expr {$first_column + 3 * $column_pitch + $tile_width + $east_width}] $site_width]
  set core_y1 [expr {$top_y + [snap_up $tile_height $row_height] + $edge_rows * $row_height}]

  # Copy bands start past the rows that the macro halo cuts and the voter strip.
  set halo_rows [expr {int(ceil($::env(MACRO_ROWS_HALO_Y) / $row_height - 1e-6))}]
  set y [expr {$spine_y0 + ($halo_rows + $voter_rows) * $row_height}]
  set bands {}
  foreach copy {0 1 2} {
    lappend bands [list $copy $y [expr {$y + $copy_rows * $row_height}]]
    set y [expr {$y + ($copy_rows + $gap_rows) * $row_height}]
  }
  set last_band_top [lindex $bands end 2]
  set top_margin [expr {$spine_y1 - $last_band_top - ($halo_rows + $voter_rows) * $row_height}]
  if {abs($top_margin) > 1e-6} {
    error "xbar_top: the spine bands leave [format %.3f $top_margin] um unbalanced"
  }

  return [dict create \
    die [list 0.0 0.0 [expr {$core_x1 + $core_x0}] [expr {$core_y1 + $core_y0}]] \
    core [list $core_x0 $core_y0 $core_x1 $core_y1] \
    tile_size [list $tile_width $tile_height] \
    tiles $tiles \
    spine [list $spine_y0 $spine_y1] \
    bands $bands \
    channel [expr {$column_pitch - $tile_width}]]
}

# Bumps {net x y} on the bump pitch, centred on the die, alternating VDD and
# VSS along rows and columns
proc ::xbar_top::bumps {} {
  variable bump_pitch
  variable bump_size
  lassign [dict get [geometry] die] x0 y0 x1 y1
  set columns [expr {int(floor(($x1 - $x0 - $bump_size) / $bump_pitch)) + 1}]
  set rows [expr {int(floor(($y1 - $y0 - $bump_size) / $bump_pitch)) + 1}]
  set first_x [expr {$x0 + ($x1 - $x0 - ($columns - 1) * $bump_pitch) / 2}]
  set first_y [expr {$y0 + ($y1 - $y0 - ($rows - 1) * $bump_pitch) / 2}]
  set result {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
      lappend result [list $net [expr {$first_x + $column * $bump_pitch}] [expr {$first_y + $row * $bump_pitch}]]
    }
  }
  return $result
}
