# Power recovery on the trimmed top: each listed flop takes the cell of the
# same footprint that the recovery's sessions chose. The wires stay as they
# are, since the two cells differ only in their threshold implant.

read_db $::env(TRIM_RECOVER_DB)
set block [ord::get_db_block]
set db [ord::get_db]

set channel [open $::env(TRIM_RECOVER_EDITS)]
set report [open $::env(TRIM_OUT)/trim_recovered.txt w]
set count 0
foreach line [split [read $channel] \n] {
  if {$line eq ""} { continue }
  set fields [split $line \t]
  if {[llength $fields] != 3} { error "trim: unparsed recovery line '$line'" }
  lassign $fields name from to
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "trim: no cell $name" }
  if {[[$inst getMaster] getName] ne $from} { error "trim: $name is [[$inst getMaster] getName], not $from" }
  set master [$db findMaster $to]
  if {$master eq "NULL"} { error "trim: no cell $to" }
  $inst swapMaster $master
  puts $report "recovered $name $from $to"
  incr count
}
close $channel
close $report
puts "trim: $count flops recovered"
write_db $::env(TRIM_RECOVER_DB)
