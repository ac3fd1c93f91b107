# SPARE CELLS
# Groups of spare gates for metal-only changes, on a square grid over the L.
# Each group has its own tie cells, every input is tied, and the outputs stay
# open. The logic spares are dont_touch so that repair leaves them alone. The
# spare flop is clocked from the clk root like any register, so the tree
# builder must be free to move it, and it is kept off the scan chains.
proc place_spare_groups {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set clock [[$block findBTerm clk] getNet]
  set pitch [dbu $::spare_pitch]
  set halo [dbu $::macro_halo]
  set x0 [dbu [outline core_x0]]
  set y0 [dbu [outline core_y0]]
  set x1 [dbu [outline core_x1]]
  set y1 [dbu [outline core_y1]]
  set notch_x [dbu [outline notch_x]]
  set notch_y [dbu [outline notch_y]]

  # Grid points off the notch and the macros' halos.
  set points {}
  for {set y [expr {$y0 + $pitch / 2}]} {$y < $y1} {incr y $pitch} {
    for {set x [expr {$x0 + $pitch / 2}]} {$x < $x1} {incr x $pitch} {
      if {$x >= $notch_x && $y >= $notch_y} {
        continue
      }
      set free 1
      foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
          continue
        }
        set box [$inst getBBox]
        if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo
            && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
          set free 0
          break
        }
      }
      if {$free} {
        lappend points [list $x $y]
      }
    }
  }

  set group 0
  set cells 0
  set area 0.0
  foreach point $points {
    lassign $point x y
    set name spare_$group
    set region [inside_region_point $x $y]
    set low [odb::dbNet_create $block ${name}_low]
    set high [odb::dbNet_create $block ${name}_high]
    set members {}
    foreach {master_name pin net} [list sg13g2_tielo L_LO $low sg13g2_tiehi L_HI $high] {
      set tie [odb::dbInst_create $block [$db findMaster $master_name] ${name}_$master_name]
      [$tie findITerm $pin] connect $net
      lappend members $tie
    }
    foreach {master_name count} $::spare_group {
      set master [$db findMaster $master_name]
      for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $block $master ${name}_${master_name}_$index]
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
            continue
          }
          switch [$mterm getName] {
            CLK {set net $clock}
            RESET_B {set net $high}
            default {set net $low}
          }
          [$inst findITerm [$mterm getName]] connect $net
        }
        lappend members $inst
      }
    }
    foreach inst $members {
      $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
      $inst setPlacementStatus PLACED
      if {$region ne "NULL"} {
        $region addInst $inst
      }
      if {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
      }
      incr cells
      set area [expr {$area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
    incr group
  }
  global_connect
  puts [format "spare cells: %d groups, %d cells, %.0f um2" $group $cells $area]
}

proc inside_region_point {x y} {
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        return $region
      }
    }
  }
  return NULL
}
