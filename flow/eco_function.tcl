source [file join [file dirname [info script]] eco.tcl]

if {![info exists ::env(ECO_CHANGES)] || $::env(ECO_CHANGES) eq ""} {
  error "a functional ECO needs a change list in ECO_CHANGES"
}
set changes [read_changes [file normalize $::env(ECO_CHANGES)]]
if {[llength $changes] == 0} {
  error "$::env(ECO_CHANGES) holds no change"
}
load_base
set block [ord::get_db_block]

# SPARES
# A spare is free while none of its outputs drives a net and all its inputs
# hang on spare tie nets.
proc free_spare {inst} {
  if {![string match $::spare_pattern [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
      return 0
    }
    if {[$iterm isInputSignal] && $net ne "NULL" && [[$iterm getMTerm] getName] ne "CLK"
        && ![string match $::spare_pattern [$net getName]]} {
      return 0
    }
  }
  return 1
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest_spare {cell near taken} {
  lassign [center $near] x y
  set best NULL
  set best_distance 1e18
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $cell || [dict exists $taken $inst] || ![free_spare $inst]} {
      continue
    }
    lassign [center $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no free spare $cell"
  }
  puts [format "spare %s (%s), %.1f um from %s" [$best getName] $cell [microns $best_distance] [$near getName]]
  return $best
}

# Spare logic and its tie nets are dont_touch, and the database refuses to
# rewire them until that is lifted. It is set again after the change.
proc rewire {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
    lappend ::touched [$old getName]
  }
  if {$net ne "NULL"} {
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_held
    lappend ::touched [$net getName]
  }
  $inst setDoNotTouch $held
}

proc lookup {name} {
  if {[dict exists $::aliases $name]} {
    return [dict get $::aliases $name]
  }
  return [eco_inst $name]
}

# CHANGES
# spare NAME CELL NEAR names the free spare of that cell nearest instance
# NEAR, and later lines use NAME as an instance. connect INST PIN NET moves a
# pin onto a net, and disconnect INST PIN leaves the pin open. A net that
# does not exist yet is made only if its name begins with eco_, so that a
# mistyped name stops the stage.
set before [snapshot]
global_route -start_incremental

set aliases [dict create]
set taken [dict create]
set touched {}

foreach change $changes {
  set words [lassign $change number command]
  puts "change $number: $command $words"
  switch -- $command {
    spare {
      lassign $words alias cell near
      set inst [nearest_spare $cell [lookup $near] $taken]
      dict set aliases $alias $inst
      dict set taken $inst 1
    }
    connect {
      lassign $words name pin net_name
      if {[string match eco_* $net_name] && [$block findNet $net_name] eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
      } else {
        set net [eco_net $net_name]
      }
      rewire [eco_iterm [lookup $name] $pin] $net
    }
    disconnect {
      lassign $words name pin
      rewire [eco_iterm [lookup $name] $pin] NULL
    }
    default {
      error "line $number: unknown change '$command'"
    }
  }
}

# METAL ONLY
set changed [compare_snapshot $before]
foreach key {added removed resized moved} {
  if {[llength [dict get $changed $key]] > 0} {
    error "cells $key, which a metal-only change must not do: [lrange [dict get $changed $key] 0 9]"
  }
}
set rerouted [lsort -unique [concat $touched [dict get $changed nets]]]
puts "wires destroyed: [destroy_wires $rerouted]"
global_route -end_incremental
write_summary $eco_dir/eco_summary.txt function $changed $rerouted

finish_eco
