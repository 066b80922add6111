# Switch tile synthesis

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
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef -library $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
flow_source $platform/setRC.tcl

# Bar the platform's fractional cells, the full adder (whose sum output was
# the slowest stage of the parity trees), the scan flops and clock gates
# (placed by hand or swapped in later), and every flop or latch without a
# scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* FAx1* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}

# Keep every register of every copy apart and in its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the listed sources and take the other modules from the RTL folder
read_rtl -top $top -library_dir $::env(SYNTH_LIBRARY) {*}$::env(SYNTH_SOURCES)

# Build the switch copy and the ring handshake's core-side copy once and keep
# them, so that no logic serves two copies, and keep the wrappers of voters,
# synchronizers and clock cells. A flattened copy that computes its next state
# from the vote would share that logic with the other copies.
set source [open [lsearch -inline $::env(SYNTH_SOURCES) */$top.sv]]
regexp {(\w+)\s*(?:#\s*\([^;]*?\)\s*)?u_copy0\s*\(} [read $source] -> copy_module
close $source
puts "switch copy module: $copy_module"
set_keep_hierarchy -ports [list $copy_module xbar_ring_core_copy xbar_voter xbar_sync2 xbar_clock_gate xbar_clock_mux]

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Define clk_ring again at the test clock mux. This timer applies case analysis
# to data paths only, so clk_core would otherwise reach the ring domain too.
set ring_period [get_property [get_clocks clk_ring] period]
foreach mux [get_cells -hierarchical -filter "ref_name == xbar_clock_mux"] {
  create_clock -name clk_ring -period $ring_period [get_pins [get_full_name $mux]/clk_out]
}

# Keep the instantiated clock gates whole
set_dont_touch [get_cells -hierarchical -filter "ref_name == xbar_clock_gate"]

synthesize -stages $out/stages
write_netlist $out/xbar_tile.v
write_register_record $out/registers.tsv

# Reports
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 20 > $out/paths.txt
