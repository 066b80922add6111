# Spine top synthesis

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set libs $platform/lib/NLDM

set_thread_count 4

# Read the slow corner, LVT first so that flops and buffers start in LVT
foreach vt {LVT RVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $libs/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]] 0]
  }
}
read_liberty $libs/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# read the tile's view last, as the macro
puts "tile view: $::env(SYNTH_TILE_LIB)"
read_liberty $::env(SYNTH_TILE_LIB)
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef -library $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef -library $::env(SYNTH_TILE_LEF)
flow_source $platform/setRC.tcl

# Bar the platform's fractional cells, the scan flops and clock gates (swapped
# in later), and every flop or latch without a scan twin. Bar the full adder
# too: a ripple of nine of its carries took 600 ps at SS in the scrub
# sequencer after placement, where gates meet the clock.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* FAx1*}

# Keep the three copies of every stage and synchronizer apart and in their own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$::env(SYNTH_SOURCES)

# Keep the copies of the top registers and of the scrub sequencer apart, so
# that each computes its own next state from the vote, and keep the
# synchronizers and the clock mux whole
set_keep_hierarchy -ports {xbar_top_register_copy xbar_top_scrub_copy}
set_keep_hierarchy {xbar_sync2 xbar_clock_mux}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Define clk_ring again on its port and at the test clock mux. This timer
# applies case analysis to data paths only, so clk_core would otherwise reach
# the ring domain too. The tiles' ring clock pins stay on the port.
set ring_period [get_property [get_clocks clk_ring] period]
set ring_sources [get_ports clk_ring]
foreach mux [get_cells -hierarchical -filter "ref_name == xbar_clock_mux"] {
  lappend ring_sources {*}[get_pins [get_full_name $mux]/clk_out]
}
create_clock -name clk_ring -period $ring_period $ring_sources

# Build at high effort. At the default effort the kept scrub copies' vote and
# interval decrement came out as a ripple that set the top's worst setup path.
synthesize -effort high -stages $out/stages
write_netlist $out/$top.v
write_register_record $out/registers.tsv

# reports
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 20 > $out/paths.txt
