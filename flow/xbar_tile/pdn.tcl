# Tile power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -voltage_domains CORE -pins M6

# Rails on M1 and M2 along the rows, as the platform draws them
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps: M5 across the rows, M6 along them
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# Pitch the M6 straps four times as dense over the pin strip along the north
# edge, where the voters and the heaviest wiring meet, and stock below it. M5
# stays at its pitch there because it carries the pins.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set fence_top [$core yMin]
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] { set fence_top [expr {max($fence_top, [$box yMax])}] }
}
set strip_bottom [expr {double($fence_top - [$core yMin]) / $micron}]
set core_height [expr {double([$core yMax] - [$core yMin]) / $micron}]
set stock_pitch 5.4
set stock_count [expr {int(($strip_bottom - 1.0 - 0.3) / $stock_pitch) + 1}]
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch $stock_pitch -offset 0.3 \
  -number_of_straps $stock_count
set dense_pitch 1.35
set dense_offset [expr {0.3 + ($stock_count - 1) * $stock_pitch + 1.0 + $dense_pitch}]
set dense_count [expr {int(($core_height - 0.3 - $dense_offset) / $dense_pitch) + 1}]
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch $dense_pitch \
  -offset $dense_offset -number_of_straps $dense_count

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
