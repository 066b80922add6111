# Tile floorplan and scan check

set def $::env(CHECK_DEF)
set config $::env(CHECK_CONFIG)
set limits $::env(CHECK_LIMITS)
set platform $::env(FLOW_HOME)/platforms/asap7
set failures 0

proc fail {message} {
  global failures
  puts "  FAIL: $message"
  incr failures
}

proc pass {message} {
  puts "  ok: $message"
}

# Read the flow's settings as written in its config
puts "Reading $config"
set channel [open $config]
foreach line [split [read $channel] \n] {
  if {[regexp {^export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
    set setting($name) $value
  }
}
close $channel
foreach name {MAX_ROUTING_LAYER TILE_PIN_STRIP TILE_BACK_STRIP
              TILE_COPY_GAP TILE_COPIES TILE_PIN_LAYER TILE_SPINE_PORTS TILE_SCAN_CHAINS
              TILE_RESET_PORTS TILE_FIFO_INSTANCE} {
  if {![info exists setting($name)]} {
    puts "FAILED: $config does not set $name"
    exit 1
  }
}

# Take the planned starting utilization and aspect, which the config states as
# a fixed outline
foreach name {CHECK_START_UTILIZATION CHECK_ASPECT_RATIO} {
  if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
    puts "FAILED: $name is not set to a number"
    exit 1
  }
}
set setting(CORE_UTILIZATION) $::env(CHECK_START_UTILIZATION)
set setting(CORE_ASPECT_RATIO) $::env(CHECK_ASPECT_RATIO)

# Read the specification's top layers of signals and supply
puts "Reading $limits"
set channel [open $limits]
set section {}
foreach line [split [read $channel] \n] {
  regexp {^\s*\[(\S+)\]} $line -> section
  if {$section eq "routing" && [regexp {^\s*(top_layer|top_supply_layer)\s*=\s*"(\w+)"} $line -> key layer]} {
    set routing($key) $layer
  }
}
close $channel
foreach key {top_layer top_supply_layer} {
  if {![info exists routing($key)]} {
    puts "FAILED: $limits gives no \[routing\] $key"
    exit 1
  }
}

puts "Reading $def"
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach vt {L R} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_SS_nldm_2*.lib*] { read_liberty $lib }
}
read_def $def
set block [ord::get_db_block]
set tech [$block getTech]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  global micron
  expr {$value / $micron}
}

# Registers, by liberty, with their centres. Spare flops are left out,
# because they stay off the tree and the chains until a metal fix uses them.
source [file join [file dirname [info script]] .. flow spare_clock.tcl]
set registers {}
set spare_flops 0
foreach cell [all_registers -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[spare_clock $block "[$inst getName]/CLK"]} {
    incr spare_flops
    continue
  }
  set box [$inst getBBox]
  dict set registers $inst [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
puts "Registers: [dict size $registers], and $spare_flops spare flops"

puts "Outline and utilization"
set width [um [expr {[$die xMax] - [$die xMin]}]]
set height [um [expr {[$die yMax] - [$die yMin]}]]
set aspect [expr {$width / $height}]
set planned [expr {1.0 / $setting(CORE_ASPECT_RATIO)}]
if {abs($aspect - $planned) > 0.02 * $planned} {
  fail [format "outline %.2f x %.2f um has aspect %.3f, planned %.2f" $width $height $aspect $planned]
} else {
  pass [format "outline %.2f x %.2f um, aspect %.3f" $width $height $aspect]
}
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [expr {[$core xMax] - [$core xMin]}]] * [um [expr {[$core yMax] - [$core yMin]}]]}]
set utilization [expr {100.0 * $area / $core_area}]
set start $setting(CORE_UTILIZATION)
if {$utilization < $start || $utilization > $start + 15} {
  fail [format "placed utilization %.1f%% lies outside %s%% to %s%%" $utilization $start [expr {$start + 15}]]
} else {
  pass [format "placed utilization %.1f%% of %.0f um2, from a start of %s%%" $utilization $core_area $start]
}

puts "Bands and keep-outs"
proc region_box {pattern} {
  global block
  set union {}
  foreach region [$block getRegions] {
    if {![string match $pattern [$region getName]]} continue
    foreach box [$region getBoundaries] {
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {![llength $union]} {
        set union $corners
      } else {
        set union [list [expr {min([lindex $union 0], [lindex $corners 0])}] [expr {min([lindex $union 1], [lindex $corners 1])}] \
          [expr {max([lindex $union 2], [lindex $corners 2])}] [expr {max([lindex $union 3], [lindex $corners 3])}]]
      }
    }
  }
  return $union
}
set fences {}
for {set copy 0} {$copy < $setting(TILE_COPIES)} {incr copy} {
  set box [region_box "copy$copy*"]
  if {![llength $box]} {
    fail "no fence copy$copy"
    continue
  }
  lappend fences $box
}
if {[llength $fences] == $setting(TILE_COPIES)} {
  set strip [um [expr {[$core yMax] - [lindex $fences 0 3]}]]
  if {$strip < $setting(TILE_PIN_STRIP)} {
    fail [format "pin strip %.2f um, less than %s um" $strip $setting(TILE_PIN_STRIP)]
  } else {
    pass [format "pin strip %.2f um above copy 0" $strip]
  }
  for {set copy 1} {$copy < [llength $fences]} {incr copy} {
    set gap [um [expr {[lindex $fences $copy-1 1] - [lindex $fences $copy 3]}]]
    if {$gap < $setting(TILE_COPY_GAP)} {
      fail [format "gap %.2f um between copy fences %d and %d" $gap [expr {$copy - 1}] $copy]
    }
  }
  set back [region_box back]
  set back_strip [expr {[llength $back] ? [um [expr {[lindex [region_box back*] 3] - [$core yMin]}]] : 0}]
  if {$back_strip < $setting(TILE_BACK_STRIP)} {
    fail [format "back strip %.2f um, less than %s um" $back_strip $setting(TILE_BACK_STRIP)]
  } else {
    pass [format "copy fences %.2f um high, back strip %.2f um" \
      [um [expr {[lindex $fences 0 3] - [lindex $fences 0 1]}]] $back_strip]
  }

  # Every cell of a copy inside its fence, nothing else there but taps. A
  # cell belongs to a copy by its group, and the netlist's own cells of a copy
  # must belong to it by name too.
  set unowned 0
  set misplaced 0
  set strangers 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set name [$inst getName]
    set group [$inst getGroup]
    set owner -1
    if {$group ne "NULL"} { regexp {^copy([0-9]+)} [$group getName] -> owner }
    if {[regexp {^u_copy([0-9]+)/} $name -> named] && [$inst getSourceType] eq "NETLIST" && $owner != $named} {
      incr unowned
      if {$unowned <= 5} { puts "    $name is not fenced with copy $named" }
    }
    set box [$inst getBBox]
    set within -1
    for {set copy 0} {$copy < [llength $fences]} {incr copy} {
      lassign [lindex $fences $copy] x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} { set within $copy }
    }
    if {$owner >= 0 && $within != $owner} {
      incr misplaced
      if {$misplaced <= 5} { puts "    $name of copy $owner lies outside its fence" }
    } elseif {$owner < 0 && $within >= 0} {
      incr strangers
      if {$strangers <= 5} { puts "    $name lies inside the fence of copy $within" }
    }
  }
  if {$unowned || $misplaced || $strangers} {
    fail "$unowned netlist cells of a copy out of its group, $misplaced cells outside their copy's fence, $strangers other cells inside a fence"
  } else {
    pass "each copy's cells lie in its own fence, and no other cells"
  }

  # No clock sink in the pin strip
  set strip_bottom [um [lindex $fences 0 3]]
  set sinks 0
  dict for {inst centre} $registers {
    if {[lindex $centre 1] > $strip_bottom} {
      incr sinks
      if {$sinks <= 5} { puts "    register in the pin strip: [$inst getName]" }
    }
  }
  if {$sinks} {
    fail "$sinks registers in the pin strip"
  } else {
    pass "no register in the pin strip"
  }
}

puts "Corresponding registers of different copies"
set triplets {}
dict for {inst centre} $registers {
  set parts [split [$inst getName] ./]
  set key {}
  set copy {}
  foreach part [lrange $parts 0 end-1] {
    if {$copy eq "" && [regexp {^(.*\D)([0-9])$} $part -> stem digit] && $digit < $setting(TILE_COPIES)} {
      set copy $digit
      lappend key "$stem#"
    } else {
      lappend key $part
    }
  }
  if {$copy eq ""} continue
  lappend key [lindex $parts end]
  dict lappend triplets [join $key /] [list $copy {*}$centre]
}
set closest 1e9
set pairs 0
set near 0
dict for {key members} $triplets {
  foreach a $members {
    foreach b $members {
      if {[lindex $a 0] >= [lindex $b 0]} continue
      set distance [expr {hypot([lindex $a 1] - [lindex $b 1], [lindex $a 2] - [lindex $b 2])}]
      incr pairs
      if {$distance < $closest} {
        set closest $distance
        set closest_key $key
      }
      if {$distance < 3.0} { incr near }
    }
  }
}
if {!$pairs} {
  fail "no corresponding registers found"
} elseif {$near} {
  fail [format "%d of %d pairs closer than 3 um, closest %.2f um (%s)" $near $pairs $closest $closest_key]
} else {
  pass [format "%d pairs, closest %.2f um apart" $pairs $closest]
}

puts "Pins"
set spine_patterns $setting(TILE_SPINE_PORTS)
set pin_layer [$tech findLayer $setting(TILE_PIN_LAYER)]
set wrong_side 0
set wrong_layer 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail "port $name has no pin"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {[[$box getTechLayer] getName] ne $routing(top_supply_layer)} {
      fail "supply pin $name on [[$box getTechLayer] getName], not $routing(top_supply_layer)"
    }
    continue
  }
  set spine 0
  foreach pattern $spine_patterns {
    if {[string match $pattern $name]} { set spine 1 }
  }
  set edge [expr {$spine ? [$die yMax] : [$die yMin]}]
  if {[$box yMin] > $edge || [$box yMax] < $edge} {
    incr wrong_side
    if {$wrong_side <= 5} { puts "    $name is not on the [expr {$spine ? {spine} : {back}}] edge" }
  }
  if {[$box getTechLayer] ne $pin_layer} { incr wrong_layer }
  set x($name) [expr {([$box xMin] + [$box xMax]) / 2}]
}
if {$wrong_side || $wrong_layer} {
  fail "$wrong_side pins on the wrong edge, $wrong_layer off $setting(TILE_PIN_LAYER)"
} else {
  pass "link pins and scrub_step on the spine edge, the rest on the back edge, all on $setting(TILE_PIN_LAYER)"
}
set spans {}
for {set port 0} {$port < 4} {incr port} {
  set xs [lmap name [array names x "\[rt\]x${port}_*"] { set x($name) }]
  if {![llength $xs]} {
    fail "no pins of port $port"
    continue
  }
  lappend spans [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}
set ordered [expr {[llength $spans] == 4}]
for {set port 1} {$port < [llength $spans]} {incr port} {
  if {[lindex $spans $port 0] <= [lindex $spans $port-1 1]} { set ordered 0 }
}
if {$ordered} {
  pass "ports 0 to 3 in order from the west end"
} else {
  fail "link ports overlap or are out of order: $spans"
}

puts "FIFOs under their ports"
set astray 0
for {set port 0} {$port < [llength $spans]} {incr port} {
  for {set copy 0} {$copy < $setting(TILE_COPIES)} {incr copy} {
    set xs {}
    dict for {inst centre} $registers {
      if {[string match "u_copy$copy/$setting(TILE_FIFO_INSTANCE)$port.*" [$inst getName]]} {
        lappend xs [lindex $centre 0]
      }
    }
    if {![llength $xs]} {
      fail "no FIFO registers for copy $copy port $port"
      continue
    }
    set middle [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    lassign [lindex $spans $port] x0 x1
    if {$middle < [um $x0] || $middle > [um $x1]} {
      incr astray
      puts [format "    copy %d FIFO %d centred at x %.1f um, its pins span %.1f to %.1f um" \
        $copy $port $middle [um $x0] [um $x1]]
    }
  }
}
if {$astray} {
  fail "$astray FIFOs not under their ports' pins"
} else {
  pass "every FIFO is centred under its port's pins"
}

puts "Macros"
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  if {[$inst getOrient] ni {R0 MX MY R180}} { fail "macro [$inst getName] in [$inst getOrient]" }
}
pass "$macros macros"

puts "Routing layers"
set top_layer [[$tech findLayer $routing(top_layer)] getRoutingLevel]
if {$setting(MAX_ROUTING_LAYER) ne $routing(top_layer)} {
  fail "MAX_ROUTING_LAYER is $setting(MAX_ROUTING_LAYER), not $routing(top_layer)"
}
set above 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_layer} { incr above }
    }
  }
}
if {$above} {
  fail "$above grid shapes above $routing(top_layer)"
} else {
  pass "signals and grid end at $routing(top_layer)"
}

puts "Scan chains"

# Clock ports behind a pin: through a flop or a clock gate only its clock pin,
# through other cells every input
proc clock_ports {iterm} {
  set found {}
  set todo [list [$iterm getNet]]
  set seen {}
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] { lappend found [$bterm getName] }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      set clock [$inst findITerm CLK]
      foreach input [expr {$clock ne "NULL" ? [list $clock] : [$inst getITerms]}] {
        if {[$input isInputSignal]} { lappend todo [$input getNet] }
      }
    }
  }
  lsort -unique $found
}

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

# The next scan input or port on a net, through buffers and inverters
proc next_on {net} {
  set todo [list $net]
  set seen {}
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { return $bterm }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
      set cell [get_lib_cells -quiet */[[[$iterm getInst] getMaster] getName]]
      if {[llength $cell] && ([get_property [lindex $cell 0] is_buffer] || [get_property [lindex $cell 0] is_inverter])} {
        lappend todo [[[$iterm getInst] getFirstOutput] getNet]
      }
    }
  }
  return NULL
}

set scan_flops 0
dict for {inst centre} $registers {
  if {[$inst findITerm SI] ne "NULL"} { incr scan_flops }
}
set stitched 0
set chains 0
for {set chain 0} {$chain < $setting(TILE_SCAN_CHAINS)} {incr chain} {
  set start [$block findBTerm "scan_in\[$chain\]"]
  if {$start eq "NULL"} {
    fail "no port scan_in\[$chain\]"
    continue
  }
  set step [next_on [$start getNet]]
  set length 0
  set domains {}
  set last NULL
  while {$step ne "NULL" && [string match *ITerm* $step]} {
    set inst [$step getInst]
    incr length
    lappend domains [clock_ports [$inst findITerm CLK]]
    set last $inst
    set step [next_on [[$inst findITerm QN] getNet]]
    if {$length > [dict size $registers]} break
  }
  if {$step eq "NULL" || [$step getName] ne "scan_out\[$chain\]"} {
    fail "chain $chain from scan_in\[$chain\] does not reach scan_out\[$chain\]"
    continue
  }
  set domains [lsort -unique $domains]
  if {[llength $domains] != 1} {
    fail "chain $chain mixes clock domains: $domains"
  }

  # A chain's last flop must not be a synchronizer's first stage, whose logic
  # starts only at asynchronous reset ports and at flops of other clocks
  lassign [start_points [$last findITerm D]] ports sources
  set first_stage [expr {[llength $ports] + [llength $sources] > 0}]
  foreach port $ports {
    if {$port ni $setting(TILE_RESET_PORTS)} { set first_stage 0 }
  }
  foreach source $sources {
    if {[clock_ports [$source findITerm CLK]] eq [lindex $domains 0]} { set first_stage 0 }
  }
  if {$first_stage} {
    fail "chain $chain ends on [$last getName], the first stage of a synchronizer"
  }
  puts [format "    chain %d: %d flops, clocks %s" $chain $length [join [lindex $domains 0] +]]
  incr stitched $length
  incr chains
}
if {$stitched != $scan_flops} {
  fail "$stitched of $scan_flops scan flops on the chains"
} else {
  pass "$chains chains hold all $scan_flops scan flops"
}

if {$failures} {
  puts "FLOORPLAN CHECK FAILED: $failures findings"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
