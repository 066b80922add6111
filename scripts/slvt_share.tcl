# SLVT share of a netlist

set level $::env(CHECK_LEVEL)
set limit $::env(CHECK_SLVT_LIMIT_PCT)

proc finish {verdict message} {
  puts "slvt_share: $message"
  puts "$verdict: SLVT share of $::level"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# Take the routed netlist, else the placed one
set netlist {}
if {[info exists ::env(CHECK_NETLIST)] && $::env(CHECK_NETLIST) ne ""} {
  set netlist $::env(CHECK_NETLIST)
} else {
  set tree build
  if {[info exists ::env(CHECK_BUILD)] && $::env(CHECK_BUILD) ne ""} { set tree $::env(CHECK_BUILD) }
  foreach candidate [list $tree/$level/final/$level.v $tree/$level/orfs/results/asap7/$level/base/${level}_placed.v] {
    if {[file exists $candidate]} {
      set netlist $candidate
      break
    }
  }
}
if {$netlist eq ""} {
  finish FAIL "no netlist of $level under build/$level/final or its placed results"
}
if {![file readable $netlist] || [file size $netlist] == 0} {
  finish FAIL "cannot read $netlist"
}

# Read the platform's slow cells of every threshold voltage
set liberty_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
  foreach vt {L R SL} {
    lappend libraries {*}[glob -nocomplain $liberty_dir/asap7sc7p5t_${family}_${vt}VT_SS_nldm_$date.lib*]
  }
}
if {[llength $libraries] != 15} {
  finish FAIL "expected 15 slow Liberty files in $liberty_dir, found [llength $libraries]"
}
puts "slvt_share: reading [llength $libraries] Liberty files"
foreach library $libraries {
  read_liberty $library
}

puts "slvt_share: reading $netlist"
if {[catch {read_verilog $netlist} message]} {
  finish FAIL "cannot read $netlist: $message"
}
if {[catch {link_design $level} message] || [current_design] ne $level} {
  finish FAIL "cannot link $level from $netlist"
}

# Count standard cells by threshold voltage, leaving out physical cells
array set count {L 0 R 0 SL 0}
set physical 0
set others {}
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell ref_name]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    incr physical
  } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavor]} {
    incr count($flavor)
  } elseif {![get_property $cell is_hierarchical]} {
    dict incr others $master
  }
}
set total [expr {$count(L) + $count(R) + $count(SL)}]
puts [format "slvt_share: %-6s %8s" flavor cells]
foreach flavor {L R SL} {
  puts [format "slvt_share: %-6s %8d" $flavor $count($flavor)]
}
puts "slvt_share: $physical physical cells left out"
dict for {master number} $others {
  puts "slvt_share: $number instances of $master left out, not a standard cell"
}
if {$total == 0} {
  finish FAIL "no standard cells in $netlist"
}

set share [expr {100.0 * $count(SL) / $total}]
set summary [format "%d SLVT of %d cells, %.2f%% (limit %s%%)" $count(SL) $total $share $limit]
if {$share > $limit} {
  finish FAIL $summary
}
finish PASS $summary
