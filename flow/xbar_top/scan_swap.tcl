# Top scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap each flop for its scan twin with the same drive and threshold. The
# shift input stays open until the chains are stitched by location.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge size vt]} continue
  set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    utl::error FLW 950 "[$inst getName]: $master has no scan twin."
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set nets [lmap pin {CLK D QN} { [$inst findITerm $pin] getNet }]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach pin {CLK D QN} net $nets {
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $scan_enable
  if {$group ne "NULL"} { $group addInst $scan }
  if {$status in {FIRM LOCKED PLACED}} {
    $scan setOrient $orient
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
  }
  incr swapped
}

# Keep the placer's repair off scan_en until its tree is built
$scan_enable setDoNotTouch 1

# Refuse a register left without a shift input
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDF* [$master getName]]} {
    puts "No scan twin: [$inst getName] ([$master getName])"
    incr plain
  }
}
if {$plain} {
  utl::error FLW 951 "$plain registers have no shift input."
}
puts "xbar_top: $swapped flops swapped for scan flops"
