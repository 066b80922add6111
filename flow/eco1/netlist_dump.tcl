# Netlist dump for the ECO's cone search

set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef }

# Read a netlist and link it flat, or read a database
set source $::env(ECO_DUMP_SOURCE)
if {[file extension $source] eq ".odb"} {
  read_db $source
} else {
  read_verilog $source
  link_design $::env(ECO_DUMP_TOP)
}
set block [ord::get_db_block]

# Write one line per pin: instance, master, pin, direction, net
set out [open $::env(ECO_DUMP_OUT) w]
set pins 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] eq "CORE_SPACER"} { continue }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} { continue }
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
    puts $out "I\t[$inst getName]\t[$master getName]\t[$mterm getName]\t[$mterm getIoType]\t$net_name"
    incr pins
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} { continue }
  puts $out "P\t[$bterm getName]\t-\t-\t[$bterm getIoType]\t[$net getName]"
}
close $out
puts "netlist_dump: [llength [$block getInsts]] instances, $pins pins to $::env(ECO_DUMP_OUT)"
