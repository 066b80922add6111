# Tile bands and copy fences

source $::env(TILE_FLOW_DIR)/scan_swap.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set rows [expr {([$core yMax] - [$core yMin]) / $row_height}]
set copies $::env(TILE_COPIES)

# Size the bands in whole rows, from the spine edge inward
proc band_rows {um} {
  upvar micron micron row_height row_height
  expr {int(ceil($um * $micron / $row_height - 1e-6))}
}
set pin_rows [band_rows $::env(TILE_PIN_STRIP)]
set back_rows [band_rows $::env(TILE_BACK_STRIP)]
set gap_rows [band_rows $::env(TILE_COPY_GAP)]

# Leave two rows at least between the copies and each strip for buffers
set free_rows [expr {$rows - $pin_rows - $back_rows - ($copies - 1) * $gap_rows - 4}]
set copy_rows [expr {$free_rows / $copies}]
set spare_rows [expr {$free_rows - $copies * $copy_rows}]
set inner_rows [expr {2 + $spare_rows / 2}]
if {$copy_rows < 1} {
  utl::error FLW 901 "The core has $rows rows, too few for the tile's bands."
}

# The bands below are laid out from the core's bottom edge up, and each box
# is then mirrored about the core's middle row, so that the pin strip lies
# along the north edge, which faces the spine at R0.
if {([$core yMax] - [$core yMin]) % $row_height != 0} {
  utl::error FLW 902 "The core height is not a whole number of rows."
}
proc mirror {box} {
  upvar core core
  lassign $box x0 y0 x1 y1
  set sum [expr {[$core yMin] + [$core yMax]}]
  list $x0 [expr {$sum - $y1}] $x1 [expr {$sum - $y0}]
}

# Fence each copy in its own band, copy 0 nearest the pins. Each input FIFO
# takes the quarter of the band's rows nearest the pins that lies under its
# port's pins, sized for its share of the copy's cell area; the copy's other
# cells take the rows behind it across the whole width.
proc fence {name type boxes insts} {
  upvar block block micron micron core core
  set boxes [lmap box $boxes { mirror $box }]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  foreach box $boxes { odb::dbBox_create $region {*}$box }
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts { $group addInst $inst }
  lassign [lindex $boxes 0] x0 y0 x1 y1
  puts [format "Region %s: x %.3f to %.3f, y %.3f to %.3f um, %d instances" $name \
    [expr {double($x0) / $micron}] [expr {double($x1) / $micron}] \
    [expr {double($y0) / $micron}] [expr {double($y1) / $micron}] [llength $insts]]
}
proc area {insts} {
  set sum 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set sum [expr {$sum + double([$master getWidth]) * [$master getHeight]}]
  }
  return $sum
}
proc snap {x} {
  upvar site_width site_width
  expr {$x / $site_width * $site_width}
}
set width [expr {[$core xMax] - [$core xMin]}]
set y [expr {[$core yMin] + ($pin_rows + $inner_rows) * $row_height}]
for {set copy 0} {$copy < $copies} {incr copy} {
  set rest {}
  array unset fifo
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp "^u_copy$copy/$::env(TILE_FIFO_INSTANCE)(\\d+)\\." $name -> port]} {
      lappend fifo($port) $inst
    } elseif {[string match "u_copy$copy/*" $name]} {
      lappend rest $inst
    }
  }
  set ports [llength [array names fifo]]
  set fifo_area 0.0
  foreach port [array names fifo] { set fifo_area [expr {$fifo_area + [area $fifo($port)]}] }
  set fifo_rows [expr {int(round($copy_rows * $fifo_area / ($fifo_area + [area $rest])))}]
  set split [expr {$y + $fifo_rows * $row_height}]
  set top [expr {$y + $copy_rows * $row_height}]
  for {set port 0} {$port < $ports} {incr port} {
    set x0 [expr {[$core xMin] + [snap [expr {$port * $width / $ports}]]}]
    set x1 [expr {[$core xMin] + [snap [expr {($port + 1) * $width / $ports}]]}]
    fence copy${copy}_fifo$port EXCLUSIVE [list [list $x0 $y $x1 $split]] $fifo($port)
  }
  fence copy$copy EXCLUSIVE [list [list [$core xMin] $split [$core xMax] $top]] $rest
  set y [expr {$top + $gap_rows * $row_height}]
}

# Put the registers outside the copies into the back strip, away from the
# pins. Registers of a triplicated block outside the copies (named ..0, ..1
# and ..2) take boxes in the strip's lower rows that repeat copy 0, 1, 2 from
# west to east with the copies' gap between boxes: corresponding registers stay
# that far apart, while the votes between the copies run a few boxes at most.
# The other registers share the upper rows, next to the ring pins, sized for
# their flops at half density.
set single {}
for {set copy 0} {$copy < $copies} {incr copy} { set triplicated($copy) {} }
foreach cell [all_registers -cells] {
  set inst [sta::sta_to_db_inst $cell]
  set name [$inst getName]
  if {[string match "u_copy*" $name]} continue
  set where single
  foreach part [lrange [split $name ./] 0 end-1] {
    if {[regexp {\D([0-9])$} $part -> copy] && $copy < $copies} {
      set where $copy
      break
    }
  }
  if {$where eq "single"} {
    lappend single $inst
  } else {
    lappend triplicated($where) $inst
  }
}
set single_area [area $single]
set single_rows [expr {max(2, int(ceil($single_area / 0.5 / $width / $row_height)))}]
set bottom [expr {[$core yMax] - $back_rows * $row_height}]
set split [expr {[$core yMax] - $single_rows * $row_height}]

# Other cells may share the back strip with its registers: the ring logic, the
# port buffers of the back edge and the clock entry sit there.
fence back INCLUSIVE [list [list [$core xMin] $split [$core xMax] [$core yMax]]] $single
set gap [expr {int(ceil($::env(TILE_COPY_GAP) * $micron / $site_width)) * $site_width}]
set repeats [expr {max(1, int(round(double($width) / ($copies * ($::env(TILE_BACK_BOX) * $micron + $gap)))))}]
set box_width [snap [expr {($width + $gap) / ($copies * $repeats) - $gap}]]
for {set copy 0} {$copy < $copies} {incr copy} {
  set boxes {}
  for {set repeat 0} {$repeat < $repeats} {incr repeat} {
    set x [expr {[$core xMin] + ($repeat * $copies + $copy) * ($box_width + $gap)}]
    lappend boxes [list $x $bottom [expr {$x + $box_width}] $split]
  }
  fence back$copy INCLUSIVE $boxes $triplicated($copy)
}
