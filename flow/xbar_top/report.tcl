# Stage figures of the top

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Own cells and their area, without tiles, taps and fill
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} continue
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
puts [format "Figures: %d own cells, %.0f um2" $cells [expr {$area / $micron / $micron}]]

# Slack of each scene
foreach scene [sta::scenes] {
  set name [$scene name]
  set figures {}
  foreach side {max min} {
    lappend figures [format "%.1f" [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]]
    lappend figures [format "%.1f" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
  }
  puts [format "Figures %s: setup WNS %s TNS %s, hold WNS %s TNS %s ps" $name {*}$figures]
}

# Skew and insertion delay of each clock
foreach scene [sta::scenes] {
  report_clock_skew -setup -scenes [$scene name] -digits 1
  report_clock_latency -scenes [$scene name] -digits 1
}
