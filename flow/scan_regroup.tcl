# Scan chains regrouped by leaf clock net

# Reorder each run of directly linked scan flops so that flops on one leaf of
# the clock tree follow each other. A hop between two such flops sees almost
# no skew, so hold repair pads far fewer hops. Every run keeps its flops, its
# first scan input and its last flop, so chain ends, lengths and the
# synchronizer rule of the stitching stay as they were.

set block [ord::get_db_block]

proc scan_is_buffer {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match BUF* $master] || [string match HB* $master]}
}

# Find the scan input that a net reaches, through buffers
proc scan_next_input {net} {
  set todo [list $net]
  set seen {}
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
        return $iterm
      }
      if {[scan_is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} { lappend todo [$output getNet] }
        }
      }
    }
  }
  return ""
}

proc scan_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} { return "" }
  return [$net getName]
}

# Link every scan flop to the next one that its output reaches
set flops [lsearch -all -inline -glob [lmap inst [$block getInsts] {
  expr {[string match SDF* [[$inst getMaster] getName]] ? $inst : ""}
}] ?*]
set next [dict create]
set previous [dict create]
foreach inst $flops {
  set input [scan_next_input [[$inst findITerm QN] getNet]]
  if {$input eq ""} continue
  set target [$input getInst]
  dict set next $inst $target
  dict set previous $target $inst
}

# Walk each run from a flop that no scan flop feeds
set runs {}
foreach inst $flops {
  if {[dict exists $previous $inst]} continue
  set run [list $inst]
  while {[dict exists $next [lindex $run end]]} {
    lappend run [dict get $next [lindex $run end]]
  }
  lappend runs $run
}

# Count the hops whose two flops share a leaf
proc scan_shared_hops {runs} {
  set shared 0
  set hops 0
  foreach run $runs {
    for {set i 1} {$i < [llength $run]} {incr i} {
      incr hops
      if {[scan_leaf [lindex $run $i-1]] eq [scan_leaf [lindex $run $i]]} { incr shared }
    }
  }
  list $shared $hops
}
lassign [scan_shared_hops $runs] shared hops
puts "scan_regroup: [llength $flops] scan flops in [llength $runs] runs, $shared of $hops hops on one leaf before"

# Group each run by leaf in the order the leaves first appear, last flop kept
set regrouped {}
set rewired 0
foreach run $runs {
  if {[llength $run] < 3} {
    lappend regrouped $run
    continue
  }
  set leaves [dict create]
  foreach inst [lrange $run 0 end-1] { dict lappend leaves [scan_leaf $inst] $inst }
  set order [concat {*}[dict values $leaves] [list [lindex $run end]]]
  lappend regrouped $order
  if {$order eq $run} continue

  # Connect each scan input to the output of the flop now before it
  set source [[[lindex $run 0] findITerm SI] getNet]
  for {set i 0} {$i < [llength $order]} {incr i} {
    set inst [lindex $order $i]
    set input [$inst findITerm SI]
    set net [expr {$i == 0 ? $source : [[[lindex $order $i-1] findITerm QN] getNet]}]
    if {[$input getNet] ne $net} {
      $input disconnect
      $input connect $net
      incr rewired
    }
  }
}

# Remove buffers that now drive nothing
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![scan_is_buffer $inst] || [$inst isDoNotTouch]} continue
    set output ""
    foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set output [$iterm getNet] } }
    if {$output eq "" || $output eq "NULL"} continue
    if {[llength [$output getBTerms]]} continue
    set loads [lsearch -all [lmap iterm [$output getITerms] { $iterm isInputSignal }] 1]
    if {[llength $loads]} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
    set again 1
  }
}

lassign [scan_shared_hops $regrouped] shared hops
puts "scan_regroup: $rewired scan inputs moved, $removed idle buffers removed, $shared of $hops hops on one leaf after"

# Rewrite the chain order file, where the stitching wrote one, in place
if {[info exists ::env(SCAN_ORDER_FILE)]} {
  set file [open $::env(SCAN_ORDER_FILE)]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  set slot [dict create]
  for {set i 0} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    if {[string match #* $line]} continue
    dict set slot [lindex [split $line " "] 2] $i
  }
  set changed 0
  foreach run $runs order $regrouped {
    if {$order eq $run} continue
    set places [lsort -integer [lmap inst $run {
      set name [$inst getName]
      if {![dict exists $slot $name]} {
        utl::error FLW 960 "$name is not in $::env(SCAN_ORDER_FILE)."
      }
      dict get $slot $name
    }]]
    foreach place $places inst $order {
      lassign [split [lindex $lines $place] " "] chain position
      lset lines $place "$chain $position [$inst getName]"
      incr changed
    }
  }
  set file [open $::env(SCAN_ORDER_FILE) w]
  puts $file [join $lines \n]
  close $file
  puts "scan_regroup: $changed lines of $::env(SCAN_ORDER_FILE) rewritten"
}
