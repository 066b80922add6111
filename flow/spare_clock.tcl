# Spare flop clock pins

# Tell a spare flop's clock pin, which stays tied low until a metal fix
# joins it to the tree, from any other unclocked pin
proc spare_clock {block name} {
  set inst [$block findInst [file dirname $name]]
  if {$inst eq "NULL" || ![string match spare_* [$inst getName]]} { return 0 }
  set iterm [$inst findITerm [file tail $name]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return 0 }
  return [string match spare_* [[$iterm getNet] getName]]
}

# Drop the spare flops' clock pins from a check_setup report, and their
# header where no other pin is left under it
proc without_spare_clocks {block text} {
  set kept {}
  set held {}
  set section ""
  set ::spare_clocks 0
  foreach line [split $text \n] {
    if {[regexp {unclocked register/latch pins} $line]} {
      set section unclocked
      set held $line
    } elseif {$section eq "unclocked" && [regexp {^\s+(\S+)$} $line -> name]} {
      if {[spare_clock $block $name]} {
        incr ::spare_clocks
        continue
      }
      if {$held ne ""} { lappend kept $held; set held "" }
      lappend kept $line
    } else {
      set section ""
      lappend kept $line
    }
  }
  return [join $kept \n]
}
