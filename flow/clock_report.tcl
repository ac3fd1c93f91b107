source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stages.tcl]

# CLOCK TREES AND GATE ENABLES
# A stage (CLOCK_STAGE, cts or final) is timed at both corners, from the
# placement estimate or from the stage's own extraction. Each clock's tree is
# walked from its port through buffers, inverters and clock gates. The sinks'
# arrival at the slow corner gives the insertion delay and the spread, for
# the sinks behind no gate, behind one and behind two. The enable pin of
# every gate gets its setup slack at the slow corner and its hold slack at
# the fast one.
set stage $::env(CLOCK_STAGE)
if {$stage ni {cts final}} {
  error "stage $stage has no clock tree: cts or final"
}
set out [file normalize $::env(CLOCK_REPORT)]

set ::clock_tree_built 1
load_corners $stage
set_propagated_clock [all_clocks]
if {$stage eq "final"} {
  foreach {corner scale} {slow 1.12 fast 0.88} {
    scale_spef $build_dir/final.spef [file dirname $out]/clock_$corner.spef $scale
    read_spef -corner $corner [file dirname $out]/clock_$corner.spef
    file delete [file dirname $out]/clock_$corner.spef
  }
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set report [open $out w]

proc tree_cell {master} {
  return [regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [$master getName]]
}

proc arrival {pin_name} {
  set pin [get_pins $pin_name]
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    error "no arrival at $pin_name"
  }
  return $value
}

set tree_gates [dict create]
foreach port {clk aclk} {
  set net [[$block findBTerm $port] getNet]
  set front [list [list $net 0 -]]
  set buffers 0
  set gates 0
  set sinks {}
  set gate_pins {}
  while {[llength $front] > 0} {
    lassign [lindex $front 0] net level owner
    set front [lrange $front 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[tree_cell $master] && $pin in {A CLK}} {
        set gate [string match sg13g2_*lgcp_* [$master getName]]
        set below $owner
        if {$gate} {
          incr gates
          set below "[$inst getName]/$pin"
          lappend gate_pins $below
        } else {
          incr buffers
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend front [list [$output getNet] [expr {$level + $gate}] $below]
          }
        }
      } else {
        lappend sinks [list "[$inst getName]/$pin" $level $owner]
      }
    }
  }

  if {$buffers == 0} {
    error "clock $port has no tree"
  }
  dict set tree_gates $port $gate_pins

  set by_level [dict create]
  set by_gate [dict create]
  foreach sink $sinks {
    lassign $sink name level owner
    set value [arrival $name]
    dict lappend by_level $level $value
    if {$owner ne "-"} {
      dict lappend by_gate $owner $value
    }
  }
  puts $report "clock $port: [llength $sinks] sinks, $buffers buffers and inverters, $gates gates"
  set all {}
  foreach level [lsort -integer [dict keys $by_level]] {
    set values [lsort -real [dict get $by_level $level]]
    set all [concat $all $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $report [format "  behind %d gates: %6d sinks, insertion %.3f min %.3f mean %.3f max, spread %.3f ns" \
      $level [llength $values] [lindex $values 0] $mean [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
  }
  set all [lsort -real $all]
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  puts $report [format "  all sinks: insertion %.3f min %.3f mean %.3f max, spread %.3f ns" \
    [lindex $all 0] $mean [lindex $all end] [expr {[lindex $all end] - [lindex $all 0]}]]

  # Subtree below each gate: its clock pin to the latest sink that no
  # further gate separates from it.
  set depths {}
  foreach gate_pin $gate_pins {
    if {![dict exists $by_gate $gate_pin]} {
      continue
    }
    set values [dict get $by_gate $gate_pin]
    lappend depths [list [expr {[lindex [lsort -real $values] end] - [arrival $gate_pin]}] $gate_pin [llength $values]]
  }
  foreach depth [lrange [lsort -real -decreasing -index 0 $depths] 0 9] {
    lassign $depth value gate_pin count
    puts $report [format "  subtree below %s: %.3f ns to the latest of %d sinks" $gate_pin $value $count]
  }
}

# GATE ENABLES
set enables [get_pins -hierarchical */GATE -filter "direction == input"]
if {[llength $enables] == 0} {
  error "no clock gate enables"
}
set worst_setup 1e9
set worst_hold 1e9
foreach pin $enables {
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  set worst_setup [expr {min($worst_setup, $setup)}]
  set worst_hold [expr {min($worst_hold, $hold)}]
}
puts $report [format "gate enables: %d, worst setup %.3f ns, worst hold %.3f ns" \
  [llength $enables] $worst_setup $worst_hold]

# CROSSINGS
# Worst setup at the slow corner and hold at the fast corner from one
# clock's registers to the other's registers and to the enables of the
# other's clock gates. all_registers leaves the gates out, because their
# Liberty cell has a statetable and no flop group, so their enables are
# added from the tree walk. Together they bound the aclk edge against the
# clk edge.
# Database and timer names differ in the escapes of bus brackets.
proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc name_set {pins} {
  set names [dict create]
  foreach pin $pins {
    dict set names [plain_name [get_full_name $pin]] 1
  }
  return $names
}

set gate_of [dict create]
dict for {port gate_clocks} $tree_gates {
  foreach gate_clock $gate_clocks {
    dict set gate_of [plain_name [string map {/CLK /GATE} $gate_clock]] $port
  }
}
foreach enable $enables {
  if {![dict exists $gate_of [plain_name [get_full_name $enable]]]} {
    error "gate enable [get_full_name $enable] is on neither clock tree"
  }
}

set bounds [dict create]
foreach {from to} {clk aclk aclk clk} {
  set starts [all_registers -clock $from -clock_pins]
  set start_names [name_set $starts]
  set gate_ends {}
  foreach gate_clock [dict get $tree_gates $to] {
    lappend gate_ends [get_pins [string map {/CLK /GATE} $gate_clock]]
  }
  set ends [concat [all_registers -clock $to -data_pins] $gate_ends]
  set end_names [name_set $ends]

  # Every enable of a gate off this clock's tree that a register of this
  # clock reaches must be an end, or its slack is left out of the bounds.
  set crossing_gates {}
  foreach enable $enables {
    set name [plain_name [get_full_name $enable]]
    if {[dict get $gate_of $name] eq $from} {
      continue
    }
    foreach start [get_fanin -to $enable -startpoints_only -flat] {
      if {[dict exists $start_names [plain_name [get_full_name $start]]]} {
        if {![dict exists $end_names $name]} {
          error "gate enable $name is reached from $from but is no end of the crossing to $to"
        }
        lappend crossing_gates $enable
        break
      }
    }
  }

  set slacks {}
  set gate_slacks {}
  foreach {delay corner} {max slow min fast} {
    set path [find_timing_paths -from $starts -to $ends -path_delay $delay -corner $corner]
    if {[llength $path] == 0} {
      error "no $delay path from $from to $to"
    }
    lappend slacks [get_property [lindex $path 0] slack]
    if {[llength $crossing_gates] > 0} {
      set path [find_timing_paths -from $starts -to $crossing_gates -path_delay $delay -corner $corner]
      if {[llength $path] == 0} {
        error "no $delay path from $from to the gate enables of $to"
      }
      lappend gate_slacks [get_property [lindex $path 0] slack]
    }
  }
  dict set bounds $from,$to $slacks
  puts $report [format "crossing %s to %s: setup %.3f ns, hold %.3f ns" $from $to {*}$slacks]
  if {[llength $crossing_gates] > 0} {
    puts $report [format "  of which %d gate enables: setup %.3f ns, hold %.3f ns" \
      [llength $crossing_gates] {*}$gate_slacks]
  } else {
    puts $report "  of which 0 gate enables"
  }
}

# ACLK WINDOW
# A later aclk edge adds to the clk-to-aclk setup and aclk-to-clk hold
# slacks and takes from the other two, and an earlier one the reverse.
lassign [dict get $bounds clk,aclk] setup_to_aclk hold_to_aclk
lassign [dict get $bounds aclk,clk] setup_to_clk hold_to_clk
puts $report [format "aclk edge at the pins: lead at most %.3f ns, lag at most %.3f ns" \
  [expr {min($setup_to_aclk, $hold_to_clk)}] [expr {min($hold_to_aclk, $setup_to_clk)}]]
close $report

report_checks -to $enables -path_delay max -corner slow -group_path_count 3 -endpoint_path_count 1 -digits 3 >> $out
report_checks -to $enables -path_delay min -corner fast -group_path_count 3 -endpoint_path_count 1 -digits 3 >> $out
