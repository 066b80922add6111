# Spine copy bands

source [file dirname [info script]]/plan.tcl

set block [ord::get_db_block]
set plan [::xbar_top::geometry]
lassign [dict get $plan core] core_x0 core_y0 core_x1 core_y1

# Fence each copy's registers into its own band across the spine. The bands
# are a gap of at least 3 um apart, so corresponding registers of different
# copies never sit closer than that. Voters, buffers and other logic stay
# free to sit between the bands and beside the tile pins.
foreach band [dict get $plan bands] {
  lassign $band copy y0 y1
  set region [odb::dbRegion_create $block xbar_copy$copy]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [::xbar_top::dbu $core_x0] [::xbar_top::dbu $y0] \
    [::xbar_top::dbu $core_x1] [::xbar_top::dbu $y1]
  set group($copy) [odb::dbGroup_create $region xbar_copy$copy]
  set count($copy) 0
  puts [format "xbar_top: copy %d band from y %.3f to %.3f um" $copy $y0 $y1]
}

# Assign every register of a stage, synchronizer or state copy by its name
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  if {![regexp {(?:copy|sync)([0-2])(?:[_./\[]|$)} [$inst getName] -> copy]} continue
  $group($copy) addInst $inst
  incr count($copy)
}
puts "xbar_top: registers in copy bands 0, 1, 2: $count(0), $count(1), $count(2)"
if {$count(0) == 0 || $count(0) != $count(1) || $count(1) != $count(2)} {
  error "xbar_top: the three copies do not hold the same number of registers"
}
