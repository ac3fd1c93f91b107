source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# SIGN-OFF'S PARASITICS ON THE ROUTED DESIGN
# Sign-off's table names each endpoint's worst path only, so an input whose
# own worst path ends where another path is worse is missing from it. This
# session times every port on sign-off's SPEF instead. It runs in OpenROAD on
# the routed DEF, like sign-off's timing, because the router's timer read an
# input 2.6 ps above sign-off's slack at the typical corner (run 47).
set corner $::env(VIEWS_CORNER)
set sram_corner [string map {m40C m55C} $corner]
foreach lef [concat $tech_lef $cell_lef] {
  read_lef $lef
}
foreach master $sram_masters {
  read_lef [sram_lef $master]
}
read_liberty $platform_lib/sg13g2_stdcell_$corner.lib
foreach master $sram_masters {
  read_liberty $pdk_ref/sg13g2_sram/lib/${master}_$sram_corner.lib
}
read_def $build_dir/final.def
read_spef $::env(SIGNOFF_SPEF)
set ::clock_tree_built 1

# The SDC's input budgets are left out here and set below on sign-off's
# reference pins, since OpenSTA can't replace a budget with a reference pin.
set input_delay [namespace origin set_input_delay]
rename ::set_input_delay {}
set budgets_left_out 0
proc ::set_input_delay {args} {
  incr ::budgets_left_out
}
read_sdc $sdc_file
rename ::set_input_delay {}
interp alias {} ::set_input_delay {} $input_delay
set_propagated_clock [all_clocks]
report_parasitic_annotation

# SIGN-OFF'S REFERENCE PINS
# The SDC takes the register nearest the mean clock arrival as each budget's
# reference pin, and this session's arrivals can differ from sign-off's by
# fractions of a ps, enough to pick another register. The input budgets are
# set on the pins that sign-off took, from its table.
# Ports and clock pins are looked up by their full names, since a pattern
# reads the brackets of a bus bit as a class.
foreach object [concat [all_inputs] [all_registers -clock_pins]] {
  set by_name([get_full_name $object]) $object
}

proc signoff_object {word} {
  set kind [lindex [split $word :] 0]
  set name [string range $word [string length $kind]+1 end]
  if {$kind eq "clocks"} {
    return [get_clocks $name]
  }
  if {![info exists ::by_name($name)]} {
    error "$word is not an input or register clock pin in this session"
  }
  return $::by_name($name)
}

set budgets {}
set table [open $::env(SIGNOFF_TABLE)]
while {[gets $table line] >= 0} {
  set fields [split $line \t]
  if {[lrange $fields 0 1] ne {sdc set_input_delay}} continue
  set words {}
  foreach word [lrange $fields 2 end] {
    lappend words [expr {[regexp {^(clocks|pins|ports):} $word] ? [signoff_object $word] : $word}]
  }
  lappend budgets $words
}
close $table
if {![llength $budgets] || !$budgets_left_out} {
  error "[llength $budgets] input budgets in $::env(SIGNOFF_TABLE), $budgets_left_out in the SDC"
}
foreach words $budgets {
  set_input_delay {*}$words
}
puts "input budgets: $budgets_left_out SDC commands left out, [llength $budgets] set from sign-off's table"

# WORST SLACK AT EACH PORT
set out [open $::env(PORTS_OUT) w]
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  set way [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  foreach delay {max min} {
    set path_end [lindex [find_timing_paths $way $port -path_delay $delay] 0]
    if {$path_end ne "" && [$path_end slack] < 1e29} {
      puts $out "slack $name $delay [format %.6f [expr {[$path_end slack] * 1e9}]]"
    }
  }
}
close $out
