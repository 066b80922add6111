# Spare cells left as created

# Every spare keeps its inputs on a spare tie net and its outputs open, and
# every spare but a flop keeps dont_touch. Failures join the caller's list.
set spare_count 0
set spare_faults 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  incr spare_count
  set fault ""
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {$net ne "NULL" && ![string match spare_*_low* [$net getName]]} { set fault "output [$mterm getName] drives [$net getName]" }
    } elseif {$net eq "NULL" || ![string match spare_*_low* [$net getName]]} {
      set fault "input [$mterm getName] is not on a spare tie net"
    }
  }
  if {![regexp {_flop\d+$} $name] && ![$inst isDoNotTouch]} { set fault "dont_touch is off" }
  if {$fault ne ""} {
    incr spare_faults
    if {$spare_faults <= 10} { puts "Spare cell $name: $fault" }
  }
}
puts "Figures: $spare_count spare cells, $spare_faults changed"
if {$spare_faults} { lappend failures "$spare_faults spare cells changed" }
