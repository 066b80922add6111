# Spare cell groups

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SPARE_DB_IN)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set db [ord::get_db]
set work $::env(RESULTS_DIR)/spares
file mkdir $work

# One group: the design's scan flop, the gates that its control logic uses,
# and the tie cells that hold their inputs. A two-input mux is an AO22 with a
# spare inverter on its select, as synthesis builds the design's own muxes.
set group_cells {
  flop   SDFHx1_ASAP7_75t_L  2 flops
  nand2_ NAND2x1_ASAP7_75t_L 2 first
  nor2_  NOR2x1_ASAP7_75t_L  2 first
  inv    INVx1_ASAP7_75t_L   2 first
  xor2_  XOR2x1_ASAP7_75t_L  1 second
  mux    AO22x1_ASAP7_75t_L  1 second
  aoi21_ AOI21x1_ASAP7_75t_L 1 second
  oai21_ OAI21x1_ASAP7_75t_L 1 second
  buf    BUFx2_ASAP7_75t_L   1 second
}
set tie_low TIELOx1_ASAP7_75t_L
set tie_high TIEHIx1_ASAP7_75t_L

proc master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} { utl::error FLW 940 "Spare master $name is not in the libraries." }
  return $master
}

# Centre of an instance, in um
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]
}

# Write every register's centre, spares excluded
set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name]} continue
  if {[regexp {^(SDF|DFF|ASYNC_DFF)} [[$inst getMaster] getName]]} { lappend registers $inst }
}
set channel [open $work/registers.txt w]
foreach inst $registers {
  lassign [centre $inst] x y
  puts $channel [format "%s %.3f %.3f" [string map {" " _} [$inst getName]] $x $y]
}
close $channel
puts "spares: [llength $registers] registers"

# Sites from the data flow, by query. A register site is the centre of the
# registers that its patterns name; a port site is the centre of the cells
# that drive the ports that its pattern names, cut into parts along x.
set sites {}
proc register_site {name args} {
  set xs 0.0
  set ys 0.0
  set count 0
  foreach inst $::registers {
    set inst_name [$inst getName]
    foreach pattern $args {
      if {[string match $pattern $inst_name]} {
        lassign [centre $inst] x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
        incr count
        break
      }
    }
  }
  if {$count == 0} { utl::error FLW 941 "Spare site $name matches no register: $args" }
  lappend ::sites [list $name [expr {$xs / $count}] [expr {$ys / $count}] $count]
}
proc port_site {name pattern parts} {
  set places {}
  foreach bterm [$::block getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend places [centre [$iterm getInst]] }
    }
  }
  if {[llength $places] < $parts} { utl::error FLW 942 "Spare site $name finds [llength $places] drivers of $pattern." }
  set places [lsort -real -index 0 $places]
  set size [expr {double([llength $places]) / $parts}]
  for {set part 0} {$part < $parts} {incr part} {
    set slice [lrange $places [expr {int(round($part * $size))}] [expr {int(round(($part + 1) * $size)) - 1}]]
    set xs 0.0
    set ys 0.0
    foreach place $slice {
      set xs [expr {$xs + [lindex $place 0]}]
      set ys [expr {$ys + [lindex $place 1]}]
    }
    lappend ::sites [list $name$part [expr {$xs / [llength $slice]}] [expr {$ys / [llength $slice]}] [llength $slice]]
  }
}
source $::env(SPARE_SITES)
set channel [open $work/sites.txt w]
foreach site $sites {
  lassign $site name x y count
  puts $channel [format "%s %.3f %.3f" $name $x $y]
  puts [format "spares: site %-24s %4d cells, centre %.1f %.1f um" $name $count $x $y]
}
close $channel

# Plan the groups: the sites, joined where close, then groups that serve the
# registers that they leave beyond reach
set margin $::env(SPARE_EDGE)
set box [list [expr {[$core xMin] / double($micron) + $margin}] [expr {[$core yMin] / double($micron) + $margin}] \
  [expr {[$core xMax] / double($micron) - $margin}] [expr {[$core yMax] / double($micron) - $margin}]]
exec python3 $::env(SPARE_FLOW_DIR)/spare_plan.py $work/registers.txt $work/sites.txt \
  --cover $::env(SPARE_COVER) --merge $::env(SPARE_MERGE) --step $::env(SPARE_STEP) \
  --box {*}$box --out $work/groups.txt >@ stdout 2>@ stderr

# Make a tie net
proc tie_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  return $net
}

# Create each group in two rows around its centre, inputs tied low and
# outputs open. Gates and tie cells keep their place and size through repair
# and the tree (dont_touch). Flops stay free, since the tree builder stops on a
# flop under dont_touch; theirs is a tie net off every clock, which the tree
# builder and repair leave alone.
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set spares 0
set channel [open $work/groups.txt]
set groups [split [string trim [read $channel]] "\n"]
close $channel
foreach line $groups {
  lassign $line number gx gy kind site
  set prefix [format "spare_g%02d" $number]
  set cells {}
  set low(flops) [tie_net ${prefix}_low0]
  set low(first) [tie_net ${prefix}_low1]
  set low(second) [tie_net ${prefix}_low2]
  set index 0
  foreach {role cell count tie} $group_cells {
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block [master $cell] ${prefix}_$role$copy]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} { $iterm connect $low($tie) }
      }
      lappend cells $inst
    }
  }
  for {set copy 0} {$copy < 3} {incr copy} {
    set inst [odb::dbInst_create $block [master $tie_low] ${prefix}_tielo$copy]
    [$inst findITerm L] connect $low([lindex {flops first second} $copy])
    lappend cells $inst
  }
  lappend cells [odb::dbInst_create $block [master $tie_high] ${prefix}_tiehi0]

  # Place the cells in two rows, left to right, centred on the group
  set width 0
  foreach inst $cells { incr width [[$inst getMaster] getWidth] }
  set start [expr {int($gx * $micron) - $width / 4}]
  set x $start
  set y [expr {int($gy * $micron) - $row_height}]
  set used 0
  foreach inst $cells {
    if {$used >= $width / 2 && $y < int($gy * $micron)} {
      set x $start
      set y [expr {$y + $row_height}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth]}]
    incr used [[$inst getMaster] getWidth]
    if {![regexp {_flop\d+$} [$inst getName]]} { $inst setDoNotTouch 1 }
    incr spares
  }
  foreach tie {flops first second} { $low($tie) setDoNotTouch 1 }
  puts [format "spares: %s at %.1f %.1f um (%s %s), %d cells" $prefix $gx $gy $kind $site [llength $cells]]
}

# Each revision bit's tie cell is kept, and gets a spare tie of the other
# value beside it, so that a metal-only fix can set the next revision
set revision 0
if {[info exists ::env(SPARE_REVISION)] && $::env(SPARE_REVISION) ne ""} {
  foreach inst [$block getInsts] {
    if {![string match $::env(SPARE_REVISION) [$inst getName]]} continue
    set cell [[$inst getMaster] getName]
    if {[string match TIEHI* $cell]} {
      set other $tie_low
    } elseif {[string match TIELO* $cell]} {
      set other $tie_high
    } else {
      continue
    }
    $inst setDoNotTouch 1
    set twin [odb::dbInst_create $block [master $other] spare_revision$revision]
    set box [$inst getBBox]
    $twin setLocation [$box xMax] [$box yMin]
    $twin setPlacementStatus PLACED
    $twin setDoNotTouch 1
    puts "spares: [$inst getName] ($cell) kept, [$twin getName] ($other) beside it"
    incr revision
    incr spares
  }
  if {$revision == 0} { utl::error FLW 943 "No revision tie cell matches $::env(SPARE_REVISION)." }
}

# Supplies, then the database for the next stage
global_connect
set unconnected 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr unconnected }
  }
}
if {$unconnected} { utl::error FLW 944 "$unconnected supply pins of spare cells are unconnected." }
puts "spares: [llength $groups] groups, $spares spare cells ($revision beside the revision field)"
write_db $::env(SPARE_DB_OUT)
