# GEOMETRY
proc spare_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc spare_bisect {points count} {
  if {$count <= 1} {
    return [list $points]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $index $points]
  set first [expr {$count / 2}]
  set cut [expr {round(double([llength $sorted]) * $first / $count)}]
  return [concat [spare_bisect [lrange $sorted 0 [expr {$cut - 1}]] $first] \
            [spare_bisect [lrange $sorted $cut end] [expr {$count - $first}]]]
}

proc spare_region_at {x y} {
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return $region
      }
    }
  }
  return NULL
}

# The clock port behind a register, through clock gates and buffers.
proc spare_clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return $net
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set net NULL
    foreach pin {CLK A} {
      set input [$driver findITerm $pin]
      if {$input ne "NULL"} {
        set net [$input getNet]
        break
      }
    }
  }
  return NULL
}

# GROUP SITES
# The block gets one group for every spare_cells_per_group cells. Only the
# registers keep their unit's name in the flat netlist, so the groups are
# shared among units by register count, and a unit's registers are cut into
# as many sets of equal size across their wider spread. A group goes to the
# register nearest the middle of its set, which lies in placeable rows where
# the middle itself may not (an SRAM, or the notch). Returns unit, x, y and
# that register for each group.
proc spare_sites {} {
  set block [ord::get_db_block]
  set cells 0
  set registers [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match $::spare_pattern [$inst getName]]} {
      continue
    }
    incr cells
    if {[$master isSequential] && [$inst findITerm CLK] ne "NULL"} {
      set unit [expr {[regexp {^([^.]+)\.} [$inst getName] -> prefix] ? $prefix : "top"}]
      dict lappend registers $unit [list $inst {*}[spare_center $inst]]
    }
  }
  set register_count [tcl::mathop::+ {*}[lmap members [dict values $registers] {llength $members}]]
  set total [expr {max(1, round(double($cells) / $::spare_cells_per_group))}]

  set sites {}
  foreach unit [lsort [dict keys $registers]] {
    set members [dict get $registers $unit]
    set count [expr {round(double($total) * [llength $members] / $register_count)}]
    if {$count == 0} {
      continue
    }
    foreach set [spare_bisect $members $count] {
      set sum_x 0.0
      set sum_y 0.0
      foreach member $set {
        set sum_x [expr {$sum_x + [lindex $member 1]}]
        set sum_y [expr {$sum_y + [lindex $member 2]}]
      }
      set mean_x [expr {$sum_x / [llength $set]}]
      set mean_y [expr {$sum_y / [llength $set]}]
      set best {}
      set best_distance 1e18
      foreach member $set {
        set distance [expr {abs([lindex $member 1] - $mean_x) + abs([lindex $member 2] - $mean_y)}]
        if {$distance < $best_distance} {
          set best $member
          set best_distance $distance
        }
      }
      lappend sites [list $unit {*}[lrange $best 1 2] [lindex $best 0]]
    }
  }
  puts [format "spare groups: %d for %d cells, shared among %d units by %d registers" \
          [llength $sites] $cells [dict size $registers] $register_count]
  return $sites
}

# ONE GROUP
# Every input is tied, the flops' reset high and all else low, with at most
# spare_tie_fanout pins on each of the group's own tie cells. Logic spares,
# ties and tie nets are dont_touch, so that repair leaves them alone. The
# flops stay free and take clock_net, because the tree builder stops at a
# dont_touch sink (ODB-0370) and the timer reports a flop with a tied clock
# pin as unclocked, which the constraint check does not allow.
proc spare_tie_pin {group iterm level} {
  set block [ord::get_db_block]
  set ties [dict get $::spare_ties $level]
  if {[llength $ties] == 0 || [lindex $ties end 2] >= $::spare_tie_fanout} {
    set cell [expr {$level ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set name [format "spare_%d_%s_%d" $group [string map {sg13g2_ ""} $cell] [llength $ties]]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$tie findITerm [expr {$level ? "L_HI" : "L_LO"}]] connect $net
    lappend ties [list $tie $net 0]
  }
  lassign [lindex $ties end] tie net loads
  $iterm connect $net
  lset ties end 2 [expr {$loads + 1}]
  dict set ::spare_ties $level $ties
}

# The cells go side by side in two rows from (x, y), for the legalizer to
# settle, and join the fence that holds that point.
proc create_spare_group {group x y clock_net} {
  set block [ord::get_db_block]
  set ::spare_ties [dict create 0 {} 1 {}]
  set cells {}
  set width 0
  foreach {cell count} $::spare_group {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
      error "spare cell $cell is not in the library"
    }
    for {set copy 0} {$copy < $count} {incr copy} {
      set name [format "spare_%d_%s_%d" $group [string map {sg13g2_ ""} $cell] $copy]
      lappend cells [odb::dbInst_create $block $master $name]
      incr width [$master getWidth]
    }
  }
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "CLK"} {
        $iterm connect $clock_net
      } else {
        spare_tie_pin $group $iterm [expr {$pin eq "RESET_B"}]
      }
    }
  }

  set members {}
  foreach level {0 1} {
    foreach tie [dict get $::spare_ties $level] {
      lappend members [lindex $tie 0]
      [lindex $tie 1] setDoNotTouch 1
    }
  }
  lappend members {*}$cells
  set region [spare_region_at $x $y]
  set row_width [expr {$width / 2}]
  set left [expr {$x - $row_width / 2}]
  set offset 0
  set row 0
  foreach inst $members {
    set master [$inst getMaster]
    if {$offset > 0 && $offset + [$master getWidth] > $row_width} {
      set offset 0
      incr row
    }
    $inst setLocation [expr {$left + $offset}] [expr {$y + $row * [$master getHeight]}]
    $inst setPlacementStatus PLACED
    incr offset [$master getWidth]
    if {$region ne "NULL"} {
      $region addInst $inst
    }
    if {![$master isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  return $members
}

# ALL GROUPS
# Called after global placement, before the legalizer.
proc place_spare_groups {} {
  set spare_count 0
  set spare_area 0.0
  set tie_count 0
  set tie_area 0.0
  set units [dict create]
  set group 0
  foreach site [spare_sites] {
    lassign $site unit x y register
    set clock_net [spare_clock_root $register]
    if {$clock_net eq "NULL"} {
      error "no clock port behind [$register getName]"
    }
    foreach inst [create_spare_group $group $x $y $clock_net] {
      set master [$inst getMaster]
      set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
      if {[string match sg13g2_tie* [$master getName]]} {
        incr tie_count
        set tie_area [expr {$tie_area + $area}]
      } else {
        incr spare_count
        set spare_area [expr {$spare_area + $area}]
      }
    }
    dict incr units $unit
    incr group
  }
  global_connect
  puts "spare groups by unit: $units"
  puts [format "spare cells: %d in %d groups, %.0f um2, and %d tie cells, %.0f um2" \
          $spare_count $group $spare_area $tie_count $tie_area]
}
