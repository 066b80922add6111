# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm $::env(TILE_SCAN_ENABLE)] getNet]

# Replace each flop by its scan twin, with the shift held by scan_en. The scan
# input stays open until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge size vt]} {
    continue
  }
  set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    utl::error FLW 910 "[$inst getName]: $master has no scan twin."
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set nets [lmap pin {CLK D QN} { [$inst findITerm $pin] getNet }]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach pin {CLK D QN} net $nets {
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $scan_enable
  if {$group ne "NULL"} { $group addInst $scan }
  incr swapped
}

# Keep global placement's repair off scan_en, whose tree is built by location
# once the chains are stitched
$scan_enable setDoNotTouch 1

# Refuse any register left without a scan input
foreach cell [all_registers -cells -edge_triggered] {
  if {![string match SDF* [get_property $cell ref_name]]} {
    utl::error FLW 911 "[get_full_name $cell] ([get_property $cell ref_name]) has no scan input."
  }
}
puts "Scan flops swapped: $swapped"
