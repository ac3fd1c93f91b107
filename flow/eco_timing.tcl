source [file join [file dirname [info script]] eco.tcl]

load_base
set block [ord::get_db_block]

# CHANGES
# resize INST CELL, buffer NET CELL [INST/PIN ...], swap INST PIN PIN and
# repair_timing [OPTIONS]. Without a change list the stage repairs setup and
# hold. Its corners carry sign-off's wire scaling, which the route stage's
# repair does not see, so setup needs a smaller margin here.
set changes {}
if {[info exists ::env(ECO_CHANGES)] && $::env(ECO_CHANGES) ne ""} {
  set changes [read_changes [file normalize $::env(ECO_CHANGES)]]
}
if {[llength $changes] == 0} {
  set changes [list [list 0 repair_timing -setup_margin 0.05 -hold_margin 0.1]]
}

set fillers [take_fillers]
set before [snapshot]
global_route -start_incremental

set swapped {}
foreach change $changes {
  set words [lassign $change number command]
  puts "change $number: $command $words"
  switch -- $command {
    resize {
      lassign $words name cell
      if {[[ord::get_db] findMaster $cell] eq "NULL"} {
        error "line $number: no cell $cell"
      }
      replace_cell [get_cells [exact $name]] $cell
    }
    buffer {
      set loads [lassign $words name cell]
      set options [list -buffer_cell $cell -buffer_name eco_buffer -net_name eco_net]
      if {[llength $loads] > 0} {
        lappend options -load_pins [get_pins [lmap load $loads {exact $load}]]
      } else {
        lappend options -net [get_nets [exact $name]]
      }
      insert_buffer {*}$options
    }
    swap {
      # Only for pins that the cell's function treats alike. The equivalence
      # proof of the ECO netlist catches any other swap.
      lassign $words name first second
      set inst [eco_inst $name]
      set pins [list [eco_iterm $inst $first] [eco_iterm $inst $second]]
      foreach iterm $pins {
        if {![$iterm isInputSignal]} {
          error "line $number: [$inst getName]/[[$iterm getMTerm] getName] is no input"
        }
      }
      set nets [lmap iterm $pins {$iterm getNet}]
      foreach iterm $pins {
        $iterm disconnect
      }
      [lindex $pins 0] connect [lindex $nets 1]
      [lindex $pins 1] connect [lindex $nets 0]
      lappend swapped $name
    }
    repair_timing {
      repair_timing {*}$words
    }
    default {
      error "line $number: unknown change '$command'"
    }
  }
}

# PLACEMENT OF CHANGED CELLS
# Every other cell is locked, so that the legalizer moves only new, resized
# and already moved cells (repair_timing moves some), and goes back to
# PLACED afterwards.
set edited [compare_snapshot $before]
set free [dict create]
foreach name [concat [dict get $edited added] [dict get $edited resized] [dict get $edited moved]] {
  dict set free $name 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# INCREMENTAL ROUTE
set changed [compare_snapshot $before]
foreach name [dict get $changed moved] {
  if {![dict exists $free $name]} {
    error "$name moved although it was locked"
  }
}
set rerouted [lsort -unique [concat [dict get $changed nets] \
                               [nets_of [concat [dict get $changed added] [dict get $changed resized] [dict get $changed moved] $swapped]]]]
puts "wires destroyed: [destroy_wires $rerouted]"
global_route -end_incremental
restore_fillers $fillers $changed
write_summary $eco_dir/eco_summary.txt timing $changed $rerouted

finish_eco
