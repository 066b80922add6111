# Flat timing across the hierarchy

set level $::env(CHECK_LEVEL)
set block $::env(CHECK_BLOCK)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7

proc setting {name} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return ""
}

proc finish {verdict message} {
  puts "flat_timing: $message"
  puts "$verdict: flat timing of $::level in $::mode at $::corner"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# Check every input before reading any
set netlists [setting CHECK_NETLISTS]
set sdc [setting CHECK_SDC]
set spef [setting CHECK_SPEF]
set block_spef [setting CHECK_BLOCK_SPEF]
set missing {}
if {$corner ni {SS FF}} {
  finish FAIL "CHECK_CORNER is '$corner', not SS or FF"
}
if {[llength $netlists] < 2} {
  lappend missing "netlists of $level and $block (CHECK_NETLISTS)"
}
if {$spef eq ""} {
  lappend missing "the SPEF of $level (CHECK_SPEF)"
}
if {$block_spef eq ""} {
  lappend missing "the SPEF of $block (CHECK_BLOCK_SPEF)"
}
if {$sdc eq ""} {
  lappend missing "constraints of $mode (CHECK_SDC)"
}
foreach file [concat $netlists $spef $block_spef $sdc] {
  if {![file readable $file]} { lappend missing $file }
}
if {[llength $missing]} {
  foreach item $missing { puts "flat_timing: missing input: $item" }
  finish FAIL "[llength $missing] inputs missing"
}

# Read the platform's cells of every threshold voltage at the corner
set libraries {}
foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
  foreach vt {L R SL} {
    lappend libraries {*}[glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${corner}_nldm_$date.lib*]
  }
}
if {[llength $libraries] != 15} {
  finish FAIL "expected 15 $corner Liberty files, found [llength $libraries]"
}
puts "flat_timing: reading [llength $libraries] $corner Liberty files"
foreach library $libraries {
  read_liberty $library
}

# Link the top with every tile's netlist
foreach netlist $netlists {
  puts "flat_timing: reading $netlist"
  read_verilog $netlist
}
link_design $level
set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $block" *] { get_full_name $cell }]]
if {![llength $tiles]} {
  finish FAIL "$level holds no instance of $block"
}
puts "flat_timing: $level linked with [llength $tiles] instances of $block"

# Annotate the top's wires, then each tile's. The timer splits SPEF names at
# its own path divider, so it is set to each file's for the read.
proc set_divider {file} {
  set divider /
  set header [open $file]
  while {[gets $header line] >= 0 && ![regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {}
  close $header
  sta::set_path_divider $divider
}
puts "flat_timing: reading $spef"
set_divider $spef
read_spef $spef
set_divider $block_spef
foreach tile $tiles {
  puts "flat_timing: reading $block_spef for $tile"
  read_spef -path $tile $block_spef
}
sta::set_path_divider /

# Constrain with the built tree, whose mean arrival sets the port budgets.
# The parasitics are read only once, before the SDC: read again after input
# delays with a reference pin, they gave scan_in[4] a clk_ring arrival that no
# constraint sets. Every SDC here sets its loads before it asks for an arrival.
set ::clock_tree_built 1
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
puts "flat_timing: reading $sdc"
read_sdc $sdc
set_propagated_clock [all_clocks]

# Refuse a net that the SPEF files leave without parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts $annotation
  finish FAIL "the parasitic annotation report could not be read"
}
# Leave out the open outputs of spare cells, which drive no wire
set spare_outputs [llength [regexp -all -inline -line {^ (?:\S*/)?spare_[^/ ]*/[^/ ]+$} $annotation]]
set unannotated [expr {$unannotated - $spare_outputs}]
puts "flat_timing: $unannotated unannotated and $partial partially annotated drivers, besides $spare_outputs open spare outputs"
if {$unannotated + $partial > 0} {
  puts $annotation
  finish FAIL "[expr {$unannotated + $partial}] drivers lack parasitics"
}

# Time setup and hold
puts "flat_timing: timing $mode at $corner"
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
foreach value [list $setup_wns $setup_tns $hold_wns $hold_tns] {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    finish FAIL "no constrained path was found"
  }
}
puts [format "flat_timing: result %s %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]

# Show the worst paths of a failing check
set failed {}
if {$setup_wns < 0} { lappend failed max }
if {$hold_wns < 0} { lappend failed min }
foreach delay $failed {
  report_checks -path_delay $delay -group_path_count 5 -format end
  report_checks -path_delay $delay -fields {slew cap} -digits 1
}
if {[llength $failed]} {
  finish FAIL "negative slack"
}
finish PASS "no negative slack"
