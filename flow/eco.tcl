source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stages.tcl]

# FOLDERS
# The routed folder comes in FLOW_BUILD_DIR. The ECO folder gets the same
# file names, so that the GDS, netlist and sign-off steps take it as they
# take the flow's.
set base_dir $build_dir
set eco_dir [file normalize $::env(ECO_DIR)]
if {$eco_dir eq $base_dir} {
  error "the ECO folder must not be the routed folder it starts from"
}
file mkdir $eco_dir
set rcx_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

# CHANGE LIST
# One change a line, words split on blanks, so that escaped names and bus
# indices need no quoting. Blank lines and lines from # on are skipped.
proc read_changes {path} {
  set changes {}
  set number 0
  set file [open $path]
  while {[gets $file line] >= 0} {
    incr number
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line ne ""} {
      lappend changes [list $number {*}[regexp -all -inline {\S+} $line]]
    }
  }
  close $file
  return $changes
}

# The timer reads names as patterns, and bus indices as character classes.
proc exact {name} {
  return [string map {[ \\[ ] \\] * \\* ? \\?} $name]
}

# Names as the timing reports print them. The database keeps the brackets
# of escaped names with a backslash.
proc eco_inst {name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [[ord::get_db_block] findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "no instance $name"
}

proc eco_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  return $iterm
}

proc eco_net {name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [[ord::get_db_block] findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "no net $name"
}

# FILLERS
# Fill and decap cells are taken out for the legalizer and put back where
# no changed cell now stands, and only the gaps left get new fill cells.
proc take_fillers {} {
  set fillers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  remove_fillers
  return $fillers
}

proc restore_fillers {fillers changed} {
  set block [ord::get_db_block]
  set boxes {}
  foreach name [concat [dict get $changed added] [dict get $changed resized] [dict get $changed moved]] {
    set box [[$block findInst $name] getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set restored 0
  foreach filler $fillers {
    lassign $filler name master x y orient
    set cell [[ord::get_db] findMaster $master]
    set x1 [expr {$x + [$cell getWidth]}]
    set y1 [expr {$y + [$cell getHeight]}]
    set free 1
    foreach box $boxes {
      lassign $box left bottom right top
      if {$x < $right && $x1 > $left && $y < $top && $y1 > $bottom} {
        set free 0
        break
      }
    }
    if {$free} {
      set inst [odb::dbInst_create $block $cell $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr restored
    }
  }
  puts "fillers put back: $restored of [llength $fillers]"
}

# As in the route stage, the slow corner takes 12% more wire capacitance
# than the nominal extraction and the fast corner 12% less.
proc read_corner_spefs {nominal prefix} {
  foreach {corner scale} {slow 1.12 fast 0.88} {
    scale_spef $nominal ${prefix}_$corner.spef $scale
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}

# START
# The base timing is read from the routed folder's own extraction, or
# extracted here if the folder has none.
proc load_base {} {
  set ::clock_tree_built 1
  load_corners final
  set_wire_parasitics
  set_routing_layers -signal $::signal_layers -clock $::signal_layers
  set_dont_use $::dont_use
  set_propagated_clock [all_clocks]
  set spef $::base_dir/final.spef
  if {![file exists $spef]} {
    puts "no $spef, extracting the base"
    extract_parasitics -ext_model_file $::rcx_rules
    set spef $::eco_dir/base.spef
    write_spef $spef
  }
  read_corner_spefs $spef $::eco_dir/base
  file delete $::eco_dir/base_slow.spef $::eco_dir/base_fast.spef
  report_corners $::eco_dir/base_timing.rpt
}

# Placement and masters of every cell, and the pin count of every signal net,
# to find what an edit touched.
proc snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      dict set nets [$net getName] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    }
  }
  return [list $cells $nets]
}

# Cells added, removed, resized and moved since the snapshot, and the nets
# whose pins changed. New fillers are left out.
proc compare_snapshot {before} {
  lassign $before cells nets
  set block [ord::get_db_block]
  set result [dict create added {} removed {} resized {} moved {} nets {}]
  set seen [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set seen $name 1
    if {![dict exists $cells $name]} {
      if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        dict lappend result added $name
      }
      continue
    }
    lassign [dict get $cells $name] master x y orient
    if {$master ne [[$inst getMaster] getName]} {
      dict lappend result resized $name
    }
    if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      dict lappend result moved $name
    }
  }
  dict for {name state} $cells {
    if {![dict exists $seen $name]} {
      dict lappend result removed $name
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set name [$net getName]
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {![dict exists $nets $name] || [dict get $nets $name] != $pins} {
      dict lappend result nets $name
    }
  }
  return $result
}

# Every net on the given cells loses its wire, and is routed again from its
# new global route.
proc nets_of {names} {
  set nets {}
  foreach name $names {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        lappend nets [$net getName]
      }
    }
  }
  return $nets
}

proc destroy_wires {names} {
  set count 0
  foreach name [lsort -unique $names] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

proc write_summary {path kind changed rerouted} {
  set file [open $path w]
  puts $file "kind $kind"
  foreach key {added removed resized moved} {
    puts $file "cells_$key [llength [dict get $changed $key]] [lsort [dict get $changed $key]]"
  }
  puts $file "nets_rerouted [llength $rerouted] [lsort $rerouted]"
  close $file
  foreach key {added removed resized moved} {
    puts "cells $key: [llength [dict get $changed $key]]"
  }
  puts "nets rerouted: [llength $rerouted]"
}

# FILL, DETAILED ROUTE AND OUTPUTS
# As in the route stage, but the violations and antennas left must be none,
# and the folder gets final.odb, .def and .spef and the timing reports.
proc finish_eco {} {
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
  detailed_route -output_drc $::eco_dir/route_drc.rpt -droute_end_iter 64
  if {[file size $::eco_dir/route_drc.rpt] > 0} {
    error "router violations left, see $::eco_dir/route_drc.rpt"
  }
  set antennas [check_antennas -report_file $::eco_dir/antenna_routed.rpt]
  if {$antennas > 0} {
    error "$antennas antenna violations after the ECO route"
  }
  check_names
  write_db $::eco_dir/final.odb
  write_def $::eco_dir/final.def

  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $::eco_dir/final.spef
  read_corner_spefs $::eco_dir/final.spef $::eco_dir/final
  report_corners $::eco_dir/route_timing.rpt
}
