# Top scan enable tree

namespace eval ::xbar_top {}
set block [ord::get_db_block]
set fanout $::env(TOP_SCAN_ENABLE_FANOUT)

# Follow the port through its input buffer to the net of the loads
set net [[$block findBTerm scan_en] getNet]
$net setDoNotTouch 0
while {1} {
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] != 1} break
  set inst [[lindex $loads 0] getInst]
  set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  if {![llength $cell] || ![get_property [lindex $cell 0] is_buffer]} break
  set net [[$inst getFirstOutput] getNet]
  $net setDoNotTouch 0
}
puts "xbar_top: scan enable net [$net getName] has [llength $loads] loads"

# Split points {iterm x y} at the median of their wider side until no part
# holds more than the fanout
proc ::xbar_top::split_points {points fanout} {
  if {[llength $points] <= $fanout} { return [list $points] }
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set high [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide >= $high ? 1 : 2}] $points]
  set half [expr {[llength $sorted] / 2}]
  concat [split_points [lrange $sorted 0 $half-1] $fanout] [split_points [lrange $sorted $half end] $fanout]
}

proc ::xbar_top::pin_point {iterm} {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set box [$iterm getBBox]
  } else {
    set box [[$iterm getInst] getBBox]
  }
  list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Drive a set of load points from one new buffer at their centre, inside
# the fence of its loads, and return the point of the buffer's input
proc ::xbar_top::buffer_before {points cell name group} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set count [llength $points]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / $count}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 2 }]] / $count}]
  set pins [lmap point $points { sta::db_to_sta_pin [lindex $point 0] }]
  set buffer [insert_buffer -buffer_cell $cell -load_pins $pins \
    -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
    -buffer_name $name -net_name ${name}_net]
  set inst [sta::sta_to_db_inst $buffer]
  if {$group ne "NULL"} { $group addInst $inst }
  pin_point [$inst findITerm A]
}

# Leaves, each within the fence of its loads
set by_group {}
foreach iterm $loads {
  dict lappend by_group [[$iterm getInst] getGroup] [::xbar_top::pin_point $iterm]
}
set level {}
set count 0
dict for {group points} $by_group {
  foreach part [::xbar_top::split_points $points $fanout] {
    lappend level [::xbar_top::buffer_before $part $::env(TOP_SCAN_ENABLE_LEAF) scan_enable_leaf$count $group]
    incr count
  }
}
puts "xbar_top: scan enable leaves $count"

# Branches until the port's net drives few enough
set stage 0
while {[llength $level] > $fanout} {
  set next {}
  set count 0
  foreach part [::xbar_top::split_points $level $fanout] {
    lappend next [::xbar_top::buffer_before $part $::env(TOP_SCAN_ENABLE_BRANCH) scan_enable_branch${stage}_$count NULL]
    incr count
  }
  puts "xbar_top: scan enable branches at stage $stage: $count"
  set level $next
  incr stage
}
if {[llength $level] > 1} {
  ::xbar_top::buffer_before $level $::env(TOP_SCAN_ENABLE_BRANCH) scan_enable_root NULL
}
