# Spine top power grid

source [file dirname [info script]]/plan.tcl

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Line the M8 and M9 straps up with the bumps. At a pitch of 2/15 of the bump
# pitch for each rail, every pad of a rail covers either one of its straps at
# the centre and one each side, or two straps a half pitch off the centre, in
# each direction. Each rail's mesh is then 0.4 ohm/sq times pitch over width,
# 1.7 ohm/sq, under the 2.4 ohm/sq limit. The first bump is a VDD bump.
set plan [::xbar_top::geometry]
lassign [dict get $plan core] core_x0 core_y0 core_x1 core_y1
lassign [lindex [::xbar_top::bumps] 0] first_net first_x first_y
if {$first_net ne "VDD"} {
  error "xbar_top: the first bump is not a VDD bump"
}
set pitch [expr {2.0 * $::xbar_top::bump_pitch / 15}]
set mesh_width 1.6

# The grid counts a strap's offset from the core's corner to its centre line.
proc strap_offset {center pitch origin} {
  set offset [expr {fmod($center - $origin, $pitch)}]
  if {$offset < 0} {
    set offset [expr {$offset + $pitch}]
  }
  return [format %.4f $offset]
}

# standard cell grid in the spine, the edge strips and the west end
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 at half the tile's pitch. The spine draws about 77 mW in 20 um of rows,
# and over the workload's streaming cycles the rails between M5 straps at
# 5.4 um took the drop past 1.6%.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps over the spine and onto the tiles' M6, three for each M9 strap.
# A tile's current reaches its own grid through its M6 pins, and at the mesh
# pitch a pin could run 6 um from its end to the first strap of its rail,
# which alone cost 9 mV of the 14 mV seen at the tiles.
set m7_pitch [expr {$pitch / 3}]
set m7_width 0.288
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
  -pitch $m7_pitch -offset [strap_offset $first_x $m7_pitch $core_x0] -starts_with POWER

# M8 and M9 mesh
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing [expr {$pitch / 2 - $mesh_width}] \
  -pitch $pitch -offset [strap_offset $first_y $pitch $core_y0] -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing [expr {$pitch / 2 - $mesh_width}] \
  -pitch $pitch -offset [strap_offset $first_x $pitch $core_x0] -starts_with POWER

# Give the stacked vias above M5 a cut pitch. The default via arrays break the
# cut spacing rules of V6 and V8.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the tiles' M6 supply pins to the M7 straps above them
define_pdn_grid -name tiles -macro -cells xbar_tile -voltage_domains CORE \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.078 0.078}
