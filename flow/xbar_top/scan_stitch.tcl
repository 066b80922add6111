# Top scan chains

source [file dirname [info script]]/plan.tcl

# Place once without timing, so that the chains can be stitched by location.
# The timing-driven placement that follows places the chains' wires too.
global_placement -density $::env(PLACE_DENSITY)

set block [ord::get_db_block]
set even_share $::env(TOP_SCAN_EVEN_SHARE)
set bin [::xbar_top::dbu $::env(TOP_SCAN_BIN)]

proc ::xbar_top::centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc ::xbar_top::term_centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc ::xbar_top::distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Sort the scan flops by clock
set core {}
set ring {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set pin [sta::db_to_sta_pin [$inst findITerm CLK]]
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {"clk_ring" in $clocks} {
    lappend ring $inst
  } elseif {"clk_core" in $clocks} {
    lappend core $inst
  } else {
    utl::error FLW 952 "[$inst getName] has no clock."
  }
}
puts "xbar_top: scan flops on clk_core [llength $core], on clk_ring [llength $ring]"

# Mark every synchronizer's first stage: a flop whose logic starts only at
# the reset ports or at flops of the other clock
foreach inst $core { set ::xbar_top::domain($inst) clk_core }
foreach inst $ring { set ::xbar_top::domain($inst) clk_ring }
proc ::xbar_top::first_stage {inst} {
  variable domain
  set starts 0
  set todo [list [[$inst findITerm D] getNet]]
  set seen {}
  while {[llength $todo]} {
    set todo [lassign $todo net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    if {[dict size $seen] > 200} { return 0 }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} continue
      if {[$bterm getName] ni {rst_core_n rst_ring_n}} { return 0 }
      incr starts
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {[info exists domain($driver)]} {
        if {$domain($driver) eq $domain($inst)} { return 0 }
        incr starts
        continue
      }
      if {[[$driver getMaster] isBlock]} { return 0 }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} { lappend todo [$input getNet] }
      }
    }
  }
  expr {$starts > 0}
}
set first_stages {}
foreach inst [concat $core $ring] {
  if {[::xbar_top::first_stage $inst]} { dict set first_stages $inst 1 }
}
puts "xbar_top: synchronizer first stages [dict size $first_stages]"

# Split the core flops between the west end and the tile columns, whose
# borders lie in the middle of the channels
set west_tile [[$block findInst u_tile0] getBBox]
set next_tile [[$block findInst u_tile1] getBBox]
set column_width [expr {[$next_tile xMin] - [$west_tile xMin]}]
set west_edge [expr {[$west_tile xMin] - ([$next_tile xMin] - [$west_tile xMax]) / 2}]
set west {}
foreach inst $core {
  lassign [::xbar_top::centre $inst] x y
  if {$x < $west_edge} {
    lappend west $inst
  } else {
    set column [expr {min(3, ($x - $west_edge) / $column_width)}]
    dict lappend columns $column [list $inst $x $y]
  }
}
puts "xbar_top: core flops at the west end [llength $west]"

# Chain c runs through tile c/2, whose chains 4 (c % 2) to 4 (c % 2) + 3 it
# joins. Find each chain's pins.
for {set chain 0} {$chain < 16} {incr chain} {
  set tile [expr {$chain / 2}]
  set offset [expr {4 * ($chain % 2)}]
  set inst [$block findInst u_tile$tile]
  set tile_in($chain) [$inst findITerm "scan_in\[$offset\]"]
  set tile_out($chain) [$inst findITerm "scan_out\[[expr {$offset + 3}]\]"]
  foreach kind {in out} {
    set bterm [$block findBTerm "scan_$kind\[$chain\]"]
    if {$bterm eq "NULL"} { utl::error FLW 953 "No port scan_$kind\[$chain\]." }
    set port_at($kind,$chain) [::xbar_top::term_centre $bterm]
  }
  set head($chain) {}
  set body($chain) {}
  set tail($chain) {}
}

# Give each chain a last flop at the west end, the nearest to its scan_out
# pin that is no synchronizer's first stage, and a first one near its
# scan_in pin. The even chains go on into the ring domain, which the scan_in
# port must not reach directly: its input delay counts from the core clock's
# mean arrival, which leaves a direct path to a ring flop no room for the hold
# buffers that shift needs.
proc ::xbar_top::nearest {pool point} {
  set best ""
  set best_distance 0
  foreach inst $pool {
    set d [::xbar_top::distance [::xbar_top::centre $inst] $point]
    if {$best eq "" || $d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  return $best
}
set pool [lmap inst $west { expr {[dict exists $first_stages $inst] ? [continue] : $inst} }]
set used {}
for {set chain 0} {$chain < 16} {incr chain} {
  set last($chain) [::xbar_top::nearest $pool $port_at(out,$chain)]
  if {$last($chain) eq ""} { utl::error FLW 954 "No flop at the west end can end chain $chain." }
  set pool [lsearch -all -inline -exact -not $pool $last($chain)]
  dict set used $last($chain) 1
}
set free [lmap inst $west { expr {[dict exists $used $inst] ? [continue] : $inst} }]
for {set chain 0} {$chain < 16} {incr chain} {
  set first [::xbar_top::nearest [lmap inst $free { expr {[dict exists $first_stages $inst] ? [continue] : $inst} }] $port_at(in,$chain)]
  if {$first eq ""} { utl::error FLW 955 "No flop at the west end can start chain $chain." }
  set head($chain) [list $first]
  set free [lsearch -all -inline -exact -not $free $first]
}

# Lay stepping stones for the odd chains: one flop at the east end of each
# column that the chain passes on its way to its tile. A single hop from the
# west end to a far tile's scan_in misses the functional clock, because the
# tile's first chain flop lies behind its own clock tree.
set spine_low [[[$block findInst u_tile0] getBBox] yMax]
set spine_high [[[$block findInst u_tile7] getBBox] yMin]
for {set chain 1} {$chain < 16} {incr chain 2} {
  set tile [expr {$chain / 2}]
  set own_column [expr {$tile < 4 ? $tile : 7 - $tile}]
  set y [expr {$tile < 4 ? $spine_low + ($spine_high - $spine_low) / 4 : $spine_high - ($spine_high - $spine_low) / 4}]
  for {set column_index 0} {$column_index < $own_column} {incr column_index} {
    set point [list [expr {$west_edge + ($column_index + 1) * $column_width}] $y]
    set points [dict get $columns $column_index]
    set best 0
    for {set i 1} {$i < [llength $points]} {incr i} {
      if {[::xbar_top::distance [lrange [lindex $points $i] 1 2] $point] < [::xbar_top::distance [lrange [lindex $points $best] 1 2] $point]} {
        set best $i
      }
    }
    lappend head($chain) [lindex $points $best 0]
    dict set columns $column_index [lreplace $points $best $best]
  }
}

# Spread the other west-end flops over the tails, by the height of their pins
set free [lsort -integer -index 2 [lmap inst $free { list $inst {*}[::xbar_top::centre $inst] }]]
set count [llength $free]
for {set chain 0} {$chain < 16} {incr chain} {
  set part [lrange $free [expr {$chain * $count / 16}] [expr {($chain + 1) * $count / 16 - 1}]]
  set point $port_at(out,$chain)
  set part [lsort -integer -decreasing -index 1 [lmap entry $part { list [lindex $entry 0] [::xbar_top::distance [::xbar_top::centre [lindex $entry 0]] $point] }]]
  set tail($chain) [concat [lmap entry $part { lindex $entry 0 }] [list $last($chain)]]
}

# Put the ring domain's flops at the heads of the even chains, in the order
# of their scan_in pins' height, nearest flop next
set ring_points [lsort -integer -index 2 [lmap inst $ring { list $inst {*}[::xbar_top::centre $inst] }]]
set count [llength $ring_points]
set even 0
for {set chain 0} {$chain < 16} {incr chain 2} {
  set part [lmap entry [lrange $ring_points [expr {$even * $count / 8}] [expr {($even + 1) * $count / 8 - 1}]] { lindex $entry 0 }]
  set point $port_at(in,$chain)
  set order {}
  while {[llength $part]} {
    set next [::xbar_top::nearest $part $point]
    lappend order $next
    set point [::xbar_top::centre $next]
    set part [lsearch -all -inline -exact -not $part $next]
  }
  lappend head($chain) {*}$order
  incr even
}

# Keep a synchronizer's first stage off every tile's scan_in pin. The pin is
# a load that the crossing check cannot tell from logic, and a first stage
# must feed its second stage alone.
for {set chain 0} {$chain < 16} {incr chain} {
  set last_index [expr {[llength $head($chain)] - 1}]
  for {set i $last_index} {$i >= 0 && [dict exists $first_stages [lindex $head($chain) $i]]} {incr i -1} {}
  if {$i < 0} { utl::error FLW 957 "Chain $chain has only synchronizer first stages ahead of its tile." }
  if {$i != $last_index} {
    set moved [lindex $head($chain) $i]
    set head($chain) [concat [lreplace $head($chain) $i $i] [list $moved]]
  }
}

# Order flops as a snake from east to west: strips of one bin's width, each
# walked up or down in turn, so that a chain enters at the east and leaves
# at the west
proc ::xbar_top::snake {points bin} {
  set strips [dict create]
  foreach point $points {
    dict lappend strips [expr {[lindex $point 1] / $bin}] $point
  }
  set order {}
  set up 1
  foreach strip [lsort -integer -decreasing [dict keys $strips]] {
    set sorted [lsort -integer -index 2 [dict get $strips $strip]]
    if {!$up} { set sorted [lreverse $sorted] }
    lappend order {*}[lmap point $sorted { lindex $point 0 }]
    set up [expr {!$up}]
  }
  return $order
}

# Share each column between its four chains: the lower half of the spine to
# the tile below it, the upper half to the tile above, and in each half the
# east part to the even chain, which carries the tile's shorter ring chain
for {set column_index 0} {$column_index < 4} {incr column_index} {
  if {![dict exists $columns $column_index]} continue
  set points [lsort -integer -index 2 [dict get $columns $column_index]]
  set middle [expr {[llength $points] / 2}]
  set below $column_index
  set above [expr {7 - $column_index}]
  foreach tile [list $below $above] part [list [lrange $points 0 $middle-1] [lrange $points $middle end]] {
    set part [lsort -integer -decreasing -index 1 $part]
    set split [expr {int(round($even_share * [llength $part]))}]
    set body([expr {2 * $tile}]) [::xbar_top::snake [lrange $part 0 $split-1] $bin]
    set body([expr {2 * $tile + 1}]) [::xbar_top::snake [lrange $part $split end] $bin]
  }
}

# Stitch each chain: scan_in, head, the tile's chains, body, tail, scan_out
proc ::xbar_top::qn_net {inst} {
  set block [ord::get_db_block]
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc ::xbar_top::stitch {net insts} {
  foreach inst $insts {
    [$inst findITerm SI] connect $net
    set net [::xbar_top::qn_net $inst]
  }
  return $net
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set order [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $order "# chain position instance"
for {set chain 0} {$chain < 16} {incr chain} {
  set tile [expr {$chain / 2}]
  set offset [expr {4 * ($chain % 2)}]

  # scan_in through the head to the tile
  set in_net [$tile_in($chain) getNet]
  $tile_in($chain) disconnect
  $tile_in($chain) connect [::xbar_top::stitch $in_net $head($chain)]

  # the tile's last chain through body and tail to scan_out
  set out_net [$tile_out($chain) getNet]
  $tile_out($chain) disconnect
  set from_tile [odb::dbNet_create $block "scan_chain${chain}_tile"]
  $tile_out($chain) connect $from_tile
  set end_net [::xbar_top::stitch $from_tile [concat $body($chain) $tail($chain)]]
  foreach iterm [$out_net getITerms] {
    $iterm disconnect
    $iterm connect $end_net
  }
  foreach bterm [$out_net getBTerms] {
    $bterm disconnect
    $bterm connect $end_net
  }
  odb::dbNet_destroy $out_net

  set position 0
  foreach inst $head($chain) {
    puts $order "$chain [incr position] [$inst getName]"
  }
  for {set segment $offset} {$segment < $offset + 4} {incr segment} {
    puts $order "$chain [incr position] u_tile$tile/scan_in\[$segment\]..scan_out\[$segment\]"
  }
  foreach inst [concat $body($chain) $tail($chain)] {
    puts $order "$chain [incr position] [$inst getName]"
  }
  set end_distance [::xbar_top::microns [::xbar_top::distance [::xbar_top::centre $last($chain)] $port_at(out,$chain)]]
  set own [expr {[llength $head($chain)] + [llength $body($chain)] + [llength $tail($chain)]}]
  set message [format "chain %2d: scan_in\[%d\], %d head flops, u_tile%d chains %d to %d, %d spine flops, %d west-end flops, scan_out\[%d\]; %d top flops; last %s, %.1f um from its pin" \
    $chain $chain [llength $head($chain)] $tile $offset [expr {$offset + 3}] [llength $body($chain)] \
    [llength $tail($chain)] $chain $own [$last($chain) getName] $end_distance]
  puts $message
  puts $report $message
}
close $order
close $report

# Refuse a scan flop left off the chains
set open 0
foreach inst [concat $core $ring] {
  if {[[$inst findITerm SI] getNet] eq "NULL"} { incr open }
}
if {$open} {
  utl::error FLW 956 "$open scan flops are on no chain."
}
puts "xbar_top: [expr {[llength $core] + [llength $ring]}] scan flops stitched into 16 chains"
