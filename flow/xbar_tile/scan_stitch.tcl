# Scan chain stitching

set block [ord::get_db_block]
set chain_count $::env(TILE_SCAN_CHAINS)

# Start points of the logic before a pin: input ports and registers
proc start_points {iterm} {
  set ports {}
  set registers {}
  set todo [list [$iterm getNet]]
  set seen {}
  while {[llength $todo] && [dict size $seen] < 1000} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { lappend ports [$bterm getName] }
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      if {[$inst findITerm CLK] ne "NULL"} {
        lappend registers $inst
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} { lappend todo [$input getNet] }
      }
    }
  }
  list $ports $registers
}

# Sort the scan flops by the clock that reaches them
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set clocks [lsort [lmap clock [get_property [sta::find_pin [$inst getName]/CLK] clocks] { get_name $clock }]]
  if {![llength $clocks]} {
    utl::error FLW 930 "[$inst getName] has no clock."
  }
  dict lappend domains [join $clocks ,] $inst
  set domain($inst) [join $clocks ,]
}

# Mark the first stage of every synchronizer: a flop whose logic starts only
# at asynchronous reset ports and at flops of other clocks
set first_stages {}
dict for {clocks insts} $domains {
  foreach inst $insts {
    lassign [start_points [$inst findITerm D]] ports registers
    set foreign [expr {[llength $ports] + [llength $registers] > 0}]
    foreach port $ports {
      if {$port ni $::env(TILE_RESET_PORTS)} { set foreign 0 }
    }
    foreach register $registers {
      if {![info exists domain($register)] || $domain($register) eq $clocks} { set foreign 0 }
    }
    if {$foreign} { dict set first_stages $inst 1 }
  }
}
puts "Synchronizer first stages: [dict size $first_stages]"

# Give each clock chains in proportion to its flops, at least one, and the
# largest clock what is left
set total 0
dict for {clocks insts} $domains { incr total [llength $insts] }
set sizes [lsort -integer -index 1 [lmap {clocks insts} $domains { list $clocks [llength $insts] }]]
set shares {}
set left $chain_count
foreach entry [lrange $sizes 0 end-1] {
  lassign $entry clocks size
  set count [expr {max(1, int(round(double($chain_count) * $size / $total)))}]
  dict set shares $clocks $count
  incr left -$count
}
dict set shares [lindex $sizes end 0] $left

# Order a set of flops as a U: down the west half, up the east half, snaking
# along each row, so that a chain starts and ends near the back edge
proc u_order {insts} {
  set points [lmap inst $insts { list $inst {*}[$inst getLocation] }]
  set points [lsort -integer -index 1 $points]
  set half [expr {[llength $points] / 2}]
  set west [lrange $points 0 $half-1]
  set east [lrange $points $half end]
  set order {}
  foreach side {west east} direction {-decreasing -increasing} {
    set rows [dict create]
    foreach point [set $side] { dict lappend rows [lindex $point 2] $point }
    set flip 0
    foreach y [lsort -integer $direction [dict keys $rows]] {
      set row [lsort -integer -index 1 [dict get $rows $y]]
      if {$flip} { set row [lreverse $row] }
      lappend order {*}[lmap point $row { lindex $point 0 }]
      set flip [expr {!$flip}]
    }
  }
  return $order
}

# Cut each clock's flops into slices of equal count from west to east
set chains {}
dict for {clocks count} $shares {
  set insts [lsort -integer -index 1 [lmap inst [dict get $domains $clocks] { list $inst {*}[$inst getLocation] }]]
  set insts [lmap point $insts { lindex $point 0 }]
  set size [expr {double([llength $insts]) / $count}]
  for {set slice 0} {$slice < $count} {incr slice} {
    set part [lrange $insts [expr {int(round($slice * $size))}] [expr {int(round(($slice + 1) * $size)) - 1}]]
    lappend chains [list $clocks [u_order $part]]
  }
}

# Keep every chain from ending on a synchronizer's first stage
set fixed {}
foreach chain $chains {
  lassign $chain clocks insts
  set last [expr {[llength $insts] - 1}]
  for {set i $last} {$i >= 0 && [dict exists $first_stages [lindex $insts $i]]} {incr i -1} {}
  if {$i < 0} {
    utl::error FLW 931 "A chain on $clocks holds only synchronizer first stages."
  }
  if {$i != $last} {
    set moved [lindex $insts $i]
    set insts [concat [lreplace $insts $i $i] [list $moved]]
  }
  lappend fixed [list $clocks $insts]
}

# Stitch each chain from its scan_in port to its scan_out port
proc port_net {name} {
  upvar block block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 932 "The tile has no port $name."
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}
proc output_net {inst} {
  upvar block block
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set index 0
foreach chain $fixed {
  lassign $chain clocks insts
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $insts {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  # Replace the tie that held scan_out low in the netlist
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $previous
  if {$old ne "NULL" && ![llength [$old getBTerms]]} {
    set loads [lsearch -all -inline -not [lmap iterm [$old getITerms] { $iterm isInputSignal }] 0]
    if {![llength $loads]} {
      foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
      odb::dbNet_destroy $old
    }
  }

  set message [format "chain %d: scan_in\[%d\] to scan_out\[%d\], %d flops on %s, first %s, last %s" \
    $index $index $index [llength $insts] $clocks [[lindex $insts 0] getName] [[lindex $insts end] getName]]
  puts $message
  puts $report $message
  incr index
}
close $report

source $::env(TILE_FLOW_DIR)/scan_enable_tree.tcl
