# Provisional tile views

# Writes a LEF and a slow-corner Liberty model of xbar_tile from its RTL port
# list, for placing the top before the tile's own floorplan exists.
# Usage: tclsh tile_provisional.tcl RTL OUT_DIR
# The outline and pin sides follow the floorplan of the specification. Link
# and scrub pins are timed against the tile's own port budgets, so the top
# keeps the other share of each link path. The ring pins are registered at
# the tile's edge and get the estimate of a pin register, because their two
# 2.2 ns budgets add up to more than a ring period on a direct tile-to-tile
# link. Scan outputs get the same estimate, taking the last flop of each
# chain to sit at the pin. Scan inputs, straps, test and reset pins carry no
# arcs, as scan_en holds the chains off in function.

lassign $argv rtl_file out_dir
file mkdir $out_dir

set width 135.0
set height 54.0
set pin_layer M5
set pin_width 0.024
set pin_depth 0.288
set track_offset 0.012
set track_pitch 0.048

# read the port list
set ports {}
set handle [open $rtl_file]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)} $line -> direction high low name]} {
    if {$high eq ""} {
      set high -1
      set low -1
    }
    lappend ports [list $name $direction $high $low]
  }
}
close $handle
puts "tile_provisional: [llength $ports] ports read from $rtl_file"
if {![llength $ports]} {
  error "tile_provisional: no ports found in $rtl_file"
}

proc bits {port} {
  lassign $port name direction high low
  if {$high < 0} {
    return [list $name]
  }
  set result {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend result "$name\[$bit\]"
  }
  return $result
}

proc port_named {name} {
  foreach port $::ports {
    if {[lindex $port 0] eq $name} {
      return $port
    }
  }
  error "tile_provisional: no port $name"
}

proc snap_to_track {x} {
  set track [expr {round(($x - $::track_offset) / $::track_pitch)}]
  return [expr {$::track_offset + $track * $::track_pitch}]
}

# place link pins on the north edge, port 0 to 3 from the west
set north {}
set link_pitch 0.24
for {set p 0} {$p < 4} {incr p} {
  set names {}
  foreach stem {rx%d_valid rx%d_flit rx%d_credit tx%d_valid tx%d_flit tx%d_credit} {
    lappend names {*}[bits [port_named [format $stem $p]]]
  }
  set start [expr {$p * $width / 4.0 + ($width / 4.0 - [llength $names] * $link_pitch) / 2.0}]
  foreach name $names {
    lappend north [list $name [snap_to_track $start]]
    set start [expr {$start + $link_pitch}]
  }
}
lappend north [list scrub_step [snap_to_track [expr {$width / 2.0}]]]

# place ring, clock, reset, test and strap pins on the south edge
set south {}
set edge_pitch 0.48
set start 4.0
foreach name [bits [port_named ring_in]] {
  lappend south [list $name [snap_to_track $start]]
  set start [expr {$start + $edge_pitch}]
}
set start [expr {$width / 2.0 - 12.0}]
foreach stem {clk_core clk_ring rst_core_n rst_ring_n scan_en test_mode scan_in scan_out tile_id} {
  foreach name [bits [port_named $stem]] {
    lappend south [list $name [snap_to_track $start]]
    set start [expr {$start + $edge_pitch}]
  }
}
set start [expr {$width - 4.0 - 48 * $edge_pitch}]
foreach name [bits [port_named ring_out]] {
  lappend south [list $name [snap_to_track $start]]
  set start [expr {$start + $edge_pitch}]
}

set placed [expr {[llength $north] + [llength $south]}]
set signal_bits 0
foreach port $ports {
  incr signal_bits [llength [bits $port]]
}
if {$placed != $signal_bits} {
  error "tile_provisional: $placed pins placed for $signal_bits port bits"
}

# look up directions by bit name
foreach port $ports {
  foreach name [bits $port] {
    set pin_direction($name) [lindex $port 1]
  }
}

# write the LEF
set lef [open $out_dir/xbar_tile.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO xbar_tile\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN xbar_tile 0 0 ;"
puts $lef [format "  SIZE %.3f BY %.3f ;\n  SYMMETRY X Y ;" $width $height]
foreach {side list} [list north $north south $south] {
  foreach pin $list {
    lassign $pin name x
    if {$side eq "north"} {
      set y1 [expr {$height - $pin_depth}]
      set y2 $height
    } else {
      set y1 0.0
      set y2 $pin_depth
    }
    set use SIGNAL
    if {[string match clk_* $name]} {
      set use CLOCK
    }
    puts $lef "  PIN $name\n    DIRECTION [string toupper $pin_direction($name)] ;\n    USE $use ;"
    puts $lef [format "    PORT\n      LAYER %s ;\n        RECT %.3f %.3f %.3f %.3f ;\n    END" \
      $pin_layer [expr {$x - $pin_width / 2}] $y1 [expr {$x + $pin_width / 2}] $y2]
    puts $lef "  END $name"
  }
}

# Draw the supply pins as M6 straps across the tile, alternating VDD and VSS.
set strap_width 0.288
set strap_pitch 5.4
foreach {net use offset} {VDD POWER 1.35 VSS GROUND 4.05} {
  puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
  for {set y $offset} {$y < $height - 1.0} {set y [expr {$y + $strap_pitch}]} {
    puts $lef [format "        RECT %.3f %.3f %.3f %.3f ;" 0.5 [expr {$y - $strap_width / 2}] \
      [expr {$width - 0.5}] [expr {$y + $strap_width / 2}]]
  }
  puts $lef "    END\n  END $net"
}

# block M1 to M6, leaving the M5 pin strips open
puts $lef "  OBS"
foreach layer {M1 M2 M3 M4 V1 V2 V3 V4} {
  puts $lef [format "    LAYER %s ;\n      RECT 0.000 0.000 %.3f %.3f ;" $layer $width $height]
}
puts $lef [format "    LAYER M5 ;\n      RECT 0.000 %.3f %.3f %.3f ;" [expr {$pin_depth + 0.2}] $width \
  [expr {$height - $pin_depth - 0.2}]]
puts $lef [format "    LAYER V5 ;\n      RECT 0.000 %.3f %.3f %.3f ;" [expr {$pin_depth + 0.2}] $width \
  [expr {$height - $pin_depth - 0.2}]]
puts $lef [format "    LAYER M6 ;\n      RECT 0.000 0.000 %.3f %.3f ;" $width $height]
puts $lef "  END\nEND xbar_tile\n\nEND LIBRARY"
close $lef
puts "tile_provisional: wrote $out_dir/xbar_tile.lef with $placed signal pins"

# timing of each pin: {clock setup hold clock_to_output}
set link_budget 549
set pin_setup 60
set pin_output 120
foreach port $ports {
  set name [lindex $port 0]
  switch -glob -- $name {
    rx*_valid - rx*_flit - tx*_credit - scrub_step {
      set timing($name) [list clk_core $link_budget -50 {}]
    }
    tx*_valid - tx*_flit - rx*_credit {
      set timing($name) [list clk_core {} {} $link_budget]
    }
    ring_in {
      set timing($name) [list clk_ring $pin_setup 0 {}]
    }
    ring_out {
      set timing($name) [list clk_ring {} {} $pin_output]
    }
    scan_out {
      set timing($name) [list clk_core {} {} $pin_output]
    }
  }
}

proc scalar {group value} {
  return "$group (scalar) { values (\"$value\") ; }"
}

# write the Liberty model
set lib [open $out_dir/xbar_tile.lib w]
puts $lib "library (xbar_tile_provisional) {
  delay_model : table_lookup ;
  time_unit : \"1ps\" ;
  voltage_unit : \"1V\" ;
  current_unit : \"1mA\" ;
  leakage_power_unit : \"1pW\" ;
  pulling_resistance_unit : \"1kohm\" ;
  capacitive_load_unit (1,ff) ;
  nom_process : 1 ;
  nom_temperature : 100 ;
  nom_voltage : 0.63 ;
  input_threshold_pct_rise : 50 ;
  input_threshold_pct_fall : 50 ;
  output_threshold_pct_rise : 50 ;
  output_threshold_pct_fall : 50 ;
  slew_lower_threshold_pct_rise : 10 ;
  slew_lower_threshold_pct_fall : 10 ;
  slew_upper_threshold_pct_rise : 90 ;
  slew_upper_threshold_pct_fall : 90 ;
  slew_derate_from_library : 1 ;
  operating_conditions (PVT_0P63V_100C) {
    process : 1 ;
    temperature : 100 ;
    voltage : 0.63 ;
  }
  default_operating_conditions : PVT_0P63V_100C ;"
foreach bus_width {3 8 48 66} {
  puts $lib "  type (bus$bus_width) {
    base_type : array ;
    data_type : bit ;
    bit_width : $bus_width ;
    bit_from : [expr {$bus_width - 1}] ;
    bit_to : 0 ;
    downto : true ;
  }"
}
puts $lib "  cell (xbar_tile) {\n    area : [expr {$width * $height}] ;\n    dont_use : true ;\n    dont_touch : true ;"
foreach port $ports {
  lassign $port name direction high low
  if {$high >= 0} {
    puts $lib "    bus ($name) \{\n      bus_type : bus[expr {$high - $low + 1}] ;"
  } else {
    puts $lib "    pin ($name) \{"
  }
  puts $lib "      direction : $direction ;"
  if {$direction eq "input"} {
    puts $lib "      capacitance : 1.0 ;"
  } else {
    puts $lib "      max_capacitance : 80.0 ;"
  }
  if {[string match clk_* $name]} {
    puts $lib "      clock : true ;"
  }
  if {[info exists timing($name)]} {
    lassign $timing($name) clock setup hold output
    if {$setup ne ""} {
      foreach {kind value} [list setup_rising $setup hold_rising $hold] {
        puts $lib "      timing () {\n        related_pin : \"$clock\" ;\n        timing_type : $kind ;"
        puts $lib "        [scalar rise_constraint $value]\n        [scalar fall_constraint $value]\n      }"
      }
    }
    if {$output ne ""} {
      puts $lib "      timing () {\n        related_pin : \"$clock\" ;\n        timing_type : rising_edge ;"
      puts $lib "        [scalar cell_rise $output]\n        [scalar cell_fall $output]"
      puts $lib "        [scalar rise_transition 20]\n        [scalar fall_transition 20]\n      }"
    }
  }
  puts $lib "    \}"
}
puts $lib "  }\n}"
close $lib
puts "tile_provisional: wrote $out_dir/xbar_tile.lib"
