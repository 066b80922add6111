# Clock skew within tiles and from tiles to the spine

set level $::env(CHECK_LEVEL)
set block $::env(CHECK_BLOCK)
set corner $::env(CHECK_CORNER)
set parasitics $::env(CHECK_PARASITICS)
set tile_limit $::env(CHECK_TILE_SKEW_PS)
set spine_limit $::env(CHECK_SPINE_SKEW_PS)
set platform $::env(FLOW_HOME)/platforms/asap7

proc setting {name} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return ""
}

proc finish {verdict message} {
  puts "clock_skew: $message"
  puts "$verdict: clock skew of $::level at $::corner"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# Check every input before reading any
set design [setting CHECK_DESIGN]
set netlists [setting CHECK_NETLISTS]
set sdc [setting CHECK_SDC]
set spef [setting CHECK_SPEF]
set block_spef [setting CHECK_BLOCK_SPEF]
set missing {}
if {$corner ni {SS FF}} {
  finish FAIL "CHECK_CORNER is '$corner', not SS or FF"
}
if {$parasitics ni {spef estimate none}} {
  finish FAIL "CHECK_PARASITICS is '$parasitics', not spef, estimate or none"
}
if {$design eq "" && $netlists eq ""} {
  lappend missing "a database (CHECK_DESIGN) or netlists (CHECK_NETLISTS)"
}
set inputs [concat $design $netlists $sdc]
if {$parasitics eq "spef"} {
  if {$spef eq ""} { lappend missing "the SPEF of $level (CHECK_SPEF)" }
  lappend inputs {*}$spef
  if {$level ne $block} {
    if {$block_spef eq ""} { lappend missing "the SPEF of $block (CHECK_BLOCK_SPEF)" }
    lappend inputs {*}$block_spef
  }
}
if {$parasitics eq "estimate" && ![regexp {\.(def|odb)$} $design]} {
  lappend missing "a placed DEF or ODB (CHECK_DESIGN) to estimate parasitics from"
}
if {$sdc eq ""} {
  lappend missing "constraints (CHECK_SDC)"
}
foreach file $inputs {
  if {![file readable $file]} { lappend missing $file }
}
if {[llength $missing]} {
  foreach item $missing { puts "clock_skew: missing input: $item" }
  finish FAIL "[llength $missing] inputs missing"
}

# Read the platform's cells of every threshold voltage at the corner
set libraries {}
foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
  foreach vt {L R SL} {
    lappend libraries {*}[glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${corner}_nldm_$date.lib*]
  }
}
if {[llength $libraries] != 15} {
  finish FAIL "expected 15 $corner Liberty files, found [llength $libraries]"
}
puts "clock_skew: reading [llength $libraries] $corner Liberty files"
foreach library $libraries {
  read_liberty $library
}

# Read the design
proc read_cells {} {
  global platform
  if {[info commands read_lef] eq ""} return
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
}
if {[string match *.odb $design]} {
  puts "clock_skew: reading $design"
  read_db $design
} elseif {[string match *.def $design]} {
  read_cells
  puts "clock_skew: reading $design"
  read_def $design
} else {
  read_cells
  foreach netlist $netlists {
    puts "clock_skew: reading $netlist"
    read_verilog $netlist
  }
  if {[info commands read_lef] ne ""} {
    link_design -hier $level
  } else {
    link_design $level
  }
}

# Find the tiles: the whole design at the tile level, its instances at the top
if {$level eq $block} {
  set tiles [list ""]
} else {
  set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $block" *] { get_full_name $cell }]]
  if {![llength $tiles]} {
    finish FAIL "$level holds no instance of $block"
  }
}

# Annotate the wires. The timer splits SPEF names at its own path divider, so
# it is set to each file's for the read.
proc set_divider {file} {
  if {[info commands sta::set_path_divider] eq ""} return
  set divider /
  if {$file ne ""} {
    set header [open $file]
    while {[gets $header line] >= 0 && ![regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {}
    close $header
  }
  sta::set_path_divider $divider
}
switch $parasitics {
  spef {
    puts "clock_skew: reading $spef"
    set_divider $spef
    read_spef $spef
    if {$level ne $block} {
      set_divider $block_spef
      foreach tile $tiles {
        puts "clock_skew: reading $block_spef for $tile"
        read_spef -path $tile $block_spef
      }
    }
    set_divider ""
  }
  estimate {
    puts "clock_skew: estimating parasitics from placement"
    source $platform/setRC.tcl
    estimate_parasitics -placement
  }
  none {
    puts "clock_skew: no parasitics, wires are ideal"
  }
}

# Constrain with the built tree, whose mean arrival sets the port budgets.
# The parasitics are read only once, before the SDC: read again after input
# delays with a reference pin, they gave a port a clock that no constraint sets.
set ::clock_tree_built 1
puts "clock_skew: reading $sdc"
read_sdc $sdc
set_propagated_clock [all_clocks]

# Refuse a net that the SPEF files leave without parasitics
if {$parasitics eq "spef"} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    puts $annotation
    finish FAIL "the parasitic annotation report could not be read"
  }
  # Leave out the open outputs of spare cells, which drive no wire
  set spare_outputs [llength [regexp -all -inline -line {^ (?:\S*/)?spare_[^/ ]*/[^/ ]+$} $annotation]]
  set unannotated [expr {$unannotated - $spare_outputs}]
  puts "clock_skew: $unannotated unannotated and $partial partially annotated drivers, besides $spare_outputs open spare outputs"
  if {$unannotated + $partial > 0} {
    finish FAIL "[expr {$unannotated + $partial}] drivers lack parasitics"
  }
}

# Collect the rising clock arrival at every flop, by clock
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  foreach clock [get_property $pin clocks] {
    dict lappend arrivals [get_name $clock] [list [get_full_name $pin] \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
}
set clocks [lsort [dict keys $arrivals]]
if {![llength $clocks]} {
  finish FAIL "no clock reaches a flop"
}
puts "clock_skew: clocks [join $clocks {, }]"

# Spread of a list of {pin late early}: the larger of the late and early spreads
proc spread {entries} {
  set worst 0.0
  foreach index {1 2} {
    set values [lsort -real [lmap entry $entries { lindex $entry $index }]]
    set worst [expr {max($worst, [lindex $values end] - [lindex $values 0])}]
  }
  return $worst
}

# Largest arrival difference between any entry of one list and any of another
proc cross {first second} {
  set worst 0.0
  foreach index {1 2} {
    set one [lsort -real [lmap entry $first { lindex $entry $index }]]
    set two [lsort -real [lmap entry $second { lindex $entry $index }]]
    set worst [expr {max($worst, [lindex $one end] - [lindex $two 0], [lindex $two end] - [lindex $one 0])}]
  }
  return $worst
}

# Skew within each tile, for each clock
set failures 0
puts [format "clock_skew: %-10s %-9s %6s %9s %9s %8s" tile clock flops earliest latest skew]
foreach tile $tiles {
  set prefix [expr {$tile eq "" ? "" : "$tile/"}]
  foreach clock $clocks {
    set entries [lmap entry [dict get $arrivals $clock] {
      if {![string match $prefix* [lindex $entry 0]]} continue
      set entry
    }]
    if {![llength $entries]} {
      puts "clock_skew: [expr {$tile eq "" ? $level : $tile}]: no flop on $clock"
      incr failures
      continue
    }
    set late [lsort -real [lmap entry $entries { lindex $entry 1 }]]
    set skew [spread $entries]
    set flag [expr {$skew > $tile_limit ? "  over $tile_limit" : ""}]
    puts [format "clock_skew: %-10s %-9s %6d %9.1f %9.1f %8.1f%s" [expr {$tile eq "" ? $level : $tile}] \
      $clock [llength $entries] [lindex $late 0] [lindex $late end] $skew $flag]
    if {$skew > $tile_limit} { incr failures }
  }
}

# From each tile's port registers to the spine flops beside them
if {$level ne $block} {
  proc in_tile {cell} {
    foreach tile $::tiles {
      if {[string match $tile/* $cell]} { return 1 }
    }
    return 0
  }
  set excluded {clk_core clk_ring rst_core_n rst_ring_n scan_en test_mode scan_in* scan_out* tile_id*}
  puts [format "clock_skew: %-10s %-9s %6s %6s %8s" tile clock ports spine skew]
  set measured {}
  foreach tile $tiles {
    set inside {}
    set outside {}
    foreach pin [get_pins $tile/*] {
      set port [get_property $pin lib_pin_name]
      set skip 0
      foreach pattern $excluded {
        if {[string match $pattern $port]} { set skip 1 }
      }
      if {$skip} continue
      if {[get_property $pin direction] eq "input"} {
        set far [get_fanin -to $pin -startpoints_only -flat]
        set near [get_fanout -from $pin -endpoints_only -flat]
      } else {
        set far [get_fanout -from $pin -endpoints_only -flat]
        set near [get_fanin -to $pin -startpoints_only -flat]
      }
      foreach object $near {
        dict set inside [file dirname [get_full_name $object]] 1
      }
      foreach object $far {
        dict set outside [file dirname [get_full_name $object]] 1
      }
    }
    foreach clock $clocks {
      set ports {}
      set spine {}
      foreach entry [dict get $arrivals $clock] {
        set cell [file dirname [lindex $entry 0]]
        if {[dict exists $inside $cell]} { lappend ports $entry }
        if {[dict exists $outside $cell] && ![in_tile $cell]} { lappend spine $entry }
      }
      if {![llength $ports] || ![llength $spine]} {
        puts [format "clock_skew: %-10s %-9s %6d %6d %8s" $tile $clock [llength $ports] [llength $spine] none]
        continue
      }
      set skew [cross $ports $spine]
      dict set measured $clock 1
      set flag [expr {$skew > $spine_limit ? "  over $spine_limit" : ""}]
      puts [format "clock_skew: %-10s %-9s %6d %6d %8.1f%s" $tile $clock [llength $ports] [llength $spine] $skew $flag]
      if {$skew > $spine_limit} { incr failures }
    }
  }

  # The ring passes from tile to tile, so only some tiles meet a spine flop
  # on clk_ring, but every clock must meet one somewhere
  foreach clock $clocks {
    if {![dict exists $measured $clock]} {
      puts "clock_skew: no tile port register on $clock faces a spine flop"
      incr failures
    }
  }
}

set summary "$parasitics parasitics, limits $tile_limit ps in a tile and $spine_limit ps to the spine"
if {$failures} {
  finish FAIL "$failures skews over their limit or unmeasured, $summary"
}
finish PASS $summary
