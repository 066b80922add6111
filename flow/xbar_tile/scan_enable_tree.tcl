# Scan enable buffer tree

# scan_en reaches every scan flop and clock gate. Give it a tree of buffers
# placed by location: leaves near groups of at most TILE_SCAN_ENABLE_FANOUT
# loads, each inside the fence of its loads, and branches above them, so that
# the enable reaches every flop in a few stages.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set fanout $::env(TILE_SCAN_ENABLE_FANOUT)
set leaf_cell $::env(TILE_SCAN_ENABLE_LEAF)
set branch_cell $::env(TILE_SCAN_ENABLE_BRANCH)

# Follow the port through its input buffer to the net of the loads
set net [[$block findBTerm $::env(TILE_SCAN_ENABLE)] getNet]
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
puts "Scan enable net [$net getName]: [llength $loads] loads"

# Split points {iterm x y} at the median of their wider side until each part
# holds at most the fanout
proc split_points {points fanout} {
  if {[llength $points] <= $fanout} { return [list $points] }
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set high [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide >= $high ? 1 : 2}] $points]
  set half [expr {[llength $sorted] / 2}]
  concat [split_points [lrange $sorted 0 $half-1] $fanout] [split_points [lrange $sorted $half end] $fanout]
}

proc centre {points} {
  set count [llength $points]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / $count}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 2 }]] / $count}]
  list $x $y
}

proc point {iterm} {
  set box [[$iterm getInst] getBBox]
  list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Insert one buffer before a set of load points and return the point of its input
proc buffer_before {points cell name group} {
  upvar micron micron
  lassign [centre $points] x y
  set pins [lmap point $points { sta::db_to_sta_pin [lindex $point 0] }]
  set buffer [insert_buffer -buffer_cell $cell -load_pins $pins \
    -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
    -buffer_name $name -net_name ${name}_net]
  set inst [sta::sta_to_db_inst $buffer]
  if {$group ne "NULL"} { $group addInst $inst }
  point [$inst findITerm A]
}

# Leaves, by the fence of their loads
set by_group {}
foreach iterm $loads {
  set group [[$iterm getInst] getGroup]
  dict lappend by_group $group [point $iterm]
}
set level {}
set count 0
dict for {group points} $by_group {
  foreach part [split_points $points $fanout] {
    lappend level [buffer_before $part $leaf_cell scan_enable_leaf$count $group]
    incr count
  }
}
puts "Scan enable leaves: $count"

# Branches until the port's net drives few enough
set stage 0
while {[llength $level] > $fanout} {
  set next {}
  set count 0
  foreach part [split_points $level $fanout] {
    lappend next [buffer_before $part $branch_cell scan_enable_branch${stage}_$count NULL]
    incr count
  }
  puts "Scan enable branches, stage $stage: $count"
  set level $next
  incr stage
}

# One root buffer for the port
if {[llength $level] > 1} {
  buffer_before $level $branch_cell scan_enable_root NULL
}
