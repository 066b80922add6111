# Buffers into their copy's fence

# Repair adds buffers that join no group. Give each such cell the group of the
# cell that drives it, back through other new cells, so that legalization keeps
# every copy's logic inside its own fence. Cells driven from outside the
# copies stay free.
set block [ord::get_db_block]
proc driver_group {inst} {
  set seen {}
  while {1} {
    if {[dict exists $seen $inst]} { return NULL }
    dict set seen $inst 1
    set group [$inst getGroup]
    if {$group ne "NULL"} { return $group }
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input $iterm }
    }
    if {$input eq "NULL"} { return NULL }
    set driver NULL
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} { return NULL }
    set inst $driver
  }
}

set joined 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} continue
  if {[llength [$inst getITerms]] == 0} continue
  set group [driver_group $inst]
  if {$group eq "NULL" || ![string match copy* [$group getName]]} continue
  $group addInst $inst
  incr joined
}
puts "Cells joined to the copy fences of their drivers: $joined"
