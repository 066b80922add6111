# Shift timing of the top on the tile's views

set level $::env(CHECK_LEVEL)
set block $::env(CHECK_BLOCK)
set corner $::env(CHECK_CORNER)
set model $::env(CHECK_MODEL)
set platform $::env(FLOW_HOME)/platforms/asap7

proc setting {name} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return ""
}

proc finish {verdict message} {
  puts "shift_views: $message"
  puts "$verdict: shift timing of $::level on $::block $::model at $::corner"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# Check every input before reading any
set netlist [setting CHECK_NETLIST]
set spef [setting CHECK_SPEF]
set sdc [setting CHECK_SDC]
set block_lib [setting CHECK_BLOCK_LIB]
set block_netlist [setting CHECK_BLOCK_NETLIST]
set block_spef [setting CHECK_BLOCK_SPEF]
if {$corner ni {SS FF}} {
  finish FAIL "CHECK_CORNER is '$corner', not SS or FF"
}
set inputs [list CHECK_NETLIST $netlist CHECK_SPEF $spef CHECK_SDC $sdc]
if {$model eq "view"} {
  lappend inputs CHECK_BLOCK_LIB $block_lib
} elseif {$model eq "flat"} {
  lappend inputs CHECK_BLOCK_NETLIST $block_netlist CHECK_BLOCK_SPEF $block_spef
} else {
  finish FAIL "CHECK_MODEL is '$model', not view or flat"
}
set missing 0
foreach {name file} $inputs {
  if {$file eq ""} {
    puts "shift_views: missing input: $name is not set"
    incr missing
  } elseif {![file readable $file] || [file size $file] == 0} {
    puts "shift_views: missing input: $name $file"
    incr missing
  }
}
if {$missing} {
  finish FAIL "$missing inputs missing"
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
puts "shift_views: reading [llength $libraries] $corner Liberty files"
foreach library $libraries {
  read_liberty $library
}

# Read the tile's view of the corner, or its netlist for the flat reference
set corner_views {SS slow FF fast}
if {$model eq "view"} {
  puts "shift_views: reading $block_lib"
  read_liberty $block_lib
  set cells [get_lib_cells -quiet */$block]
  if {[llength $cells] != 1} {
    finish FAIL "found [llength $cells] cells $block, not one, after reading $block_lib"
  }
  set view_name [get_name [get_property $cells library]]
  puts "shift_views: view library $view_name, cell $block"
  if {![string match "*_[dict get $corner_views $corner]" $view_name]} {
    finish FAIL "view library $view_name is not of the [dict get $corner_views $corner] corner"
  }
}
puts "shift_views: reading $netlist"
read_verilog $netlist
if {$model eq "flat"} {
  puts "shift_views: reading $block_netlist"
  read_verilog $block_netlist
}
link_design $level
set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $block" *] { get_full_name $cell }]]
if {![llength $tiles]} {
  finish FAIL "$level holds no instance of $block"
}
puts "shift_views: $level linked with [llength $tiles] instances of $block ($model)"

# Scan pins of every tile
set scan_pins {}
foreach tile $tiles {
  foreach pin [get_pins [list $tile/scan_en $tile/scan_in*]] {
    lappend scan_pins [get_full_name $pin]
  }
}
set pins_per_tile [expr {[llength $scan_pins] / [llength $tiles]}]
if {$pins_per_tile < 2 || [llength $scan_pins] % [llength $tiles]} {
  finish FAIL "found [llength $scan_pins] scan pins on [llength $tiles] tiles"
}
puts "shift_views: [llength $scan_pins] tile scan pins ($pins_per_tile on each tile)"

# Annotate the wires. The timer splits SPEF names at its own path divider, so
# it is set to each file's for the read.
proc set_divider {file} {
  set divider /
  set header [open $file]
  while {[gets $header line] >= 0 && ![regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {}
  close $header
  sta::set_path_divider $divider
}
puts "shift_views: reading $spef"
set_divider $spef
read_spef $spef
if {$model eq "flat"} {
  set_divider $block_spef
  foreach tile $tiles {
    puts "shift_views: reading $block_spef for $tile"
    read_spef -path $tile $block_spef
  }
}
sta::set_path_divider /

# Constrain with the built tree, whose mean arrival sets the port budgets.
# The parasitics are read before the SDC, as in the flat timing.
set ::clock_tree_built 1
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
puts "shift_views: reading $sdc"
read_sdc $sdc
set_propagated_clock [all_clocks]

# Refuse a driver without parasitics, and name the tile scan pins on its net
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts $annotation
  finish FAIL "the parasitic annotation report could not be read"
}
set listed {}
foreach line [split $annotation \n] {
  if {[regexp {^\s+(\S+)} $line -> name]} { lappend listed $name }
}
if {[llength $listed] != $unannotated + $partial} {
  puts $annotation
  finish FAIL "the parasitic annotation report lists [llength $listed] drivers, not [expr {$unannotated + $partial}]"
}

# Leave out the open outputs of spare cells, which drive no wire
set spare_outputs 0
foreach name $listed {
  if {![regexp {^(?:\S*/)?spare_[^/ ]*/[^/ ]+$} $name]} continue
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
    incr spare_outputs
  }
}
set unannotated [expr {$unannotated - $spare_outputs}]
puts "shift_views: $unannotated unannotated and $partial partially annotated drivers, besides $spare_outputs open spare outputs"
set bare 0
foreach name $scan_pins {
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net eq ""} {
    puts "shift_views: $name is on no net"
    incr bare
    continue
  }
  set drivers [concat \
    [lmap pin [get_pins -quiet -of_objects $net -filter "direction == output"] { get_full_name $pin }] \
    [lmap port [get_ports -quiet -of_objects $net -filter "direction == input"] { get_full_name $port }]]
  foreach driver $drivers {
    if {$driver in $listed} {
      puts "shift_views: $name has no parasitics (driver $driver)"
      incr bare
    }
  }
}
if {$unannotated + $partial > 0} {
  puts $annotation
  finish FAIL "[expr {$unannotated + $partial}] drivers lack parasitics, $bare of them on tile scan pins"
}

# Worst slack over the whole top
puts "shift_views: timing shift at $corner"
set setup_wns [sta::worst_slack -max]
set hold_wns [sta::worst_slack -min]
foreach value [list $setup_wns $hold_wns] {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    finish FAIL "no constrained path was found"
  }
}

# Worst slack at each tile scan pin: a check at the pin on the view, the
# paths through the pin into the tile in the flat reference
proc pin_slack {pin delay} {
  if {$::model eq "view"} {
    set ends [find_timing_paths -to [get_pins $pin] -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -through [get_pins $pin] -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  }
  set worst ""
  foreach end $ends {
    set slack [get_property $end slack]
    if {![string is double -strict $slack] || abs($slack) > 1e20} continue
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}
set unchecked 0
set worst {max "" min ""}
set worst_pin {max "" min ""}
foreach name $scan_pins {
  set line "shift_views: pin $name"
  foreach delay {max min} {
    set slack [pin_slack $name $delay]
    if {$slack eq ""} {
      append line " $delay none"
      incr unchecked
      continue
    }
    append line [format " %s %.1f" $delay $slack]
    if {[dict get $worst $delay] eq "" || $slack < [dict get $worst $delay]} {
      dict set worst $delay $slack
      dict set worst_pin $delay $name
    }
  }
  puts $line
}
if {$unchecked} {
  finish FAIL "$unchecked setup or hold checks of tile scan pins found no constrained path"
}

puts [format "shift_views: result %s %s top setup_wns %.1f hold_wns %.1f scan_pins setup_wns %.1f hold_wns %.1f" \
  $model $corner $setup_wns $hold_wns [dict get $worst max] [dict get $worst min]]
puts "shift_views: worst scan pins: setup [dict get $worst_pin max], hold [dict get $worst_pin min]"

# Show the worst paths
foreach delay {max min} {
  report_checks -path_delay $delay -group_path_count 3 -format end
  if {$model eq "view"} {
    report_checks -path_delay $delay -to [get_pins [dict get $worst_pin $delay]] -digits 1
  } else {
    report_checks -path_delay $delay -through [get_pins [dict get $worst_pin $delay]] -digits 1
  }
}
if {$setup_wns < 0 || $hold_wns < 0} {
  finish FAIL "negative slack"
}
finish PASS "no negative slack"
