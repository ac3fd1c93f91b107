source [file join [file dirname [info script]] settings.tcl]

load_stage pdn
set block [ord::get_db_block]
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use $dont_use

# SCAN FLOP SWAP
# The scan twin has two more pins, so each flop is rebuilt under its own name
# with the same connections. SCD takes the flop's own output until the chains
# are stitched by location after global placement, which needs no tie cells.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}
set flops {}
foreach inst [$block getInsts] {
  if {[regexp $flop_pattern [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
foreach inst $flops {
  set master_name [[$inst getMaster] getName]
  set scan_master [[ord::get_db] findMaster [string map {sg13g2_dfrbp sg13g2_sdfrbp} $master_name]]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
  set output [[$scan findITerm Q] getNet]
  if {$output eq "NULL"} {
    set output [[$scan findITerm Q_N] getNet]
  }
  if {$output eq "NULL"} {
    set output [[$scan findITerm D] getNet]
  }
  [$scan findITerm SCD] connect $output
}
global_connect
puts "scan flops: [llength $flops]"

# WEIGHT FILE FENCES
proc member_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

# Walk from a register pin through combinational cells, towards the drivers
# (in) or the loads (out), and stop at registers, gates, macros and ports.
proc cone {iterm direction} {
  set found {}
  set front [list $iterm]
  set seen [dict create]
  for {set depth 0} {$depth < 40 && [llength $front] > 0} {incr depth} {
    set next {}
    foreach term $front {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {[dict exists $seen $inst] || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
          continue
        }
        if {($direction eq "in" && [$other isOutputSignal]) || ($direction eq "out" && [$other isInputSignal])} {
          dict set seen $inst 1
          lappend found $inst
          foreach pin [$inst getITerms] {
            if {($direction eq "in" && [$pin isInputSignal]) || ($direction eq "out" && [$pin isOutputSignal])} {
              lappend next $pin
            }
          }
        }
      }
    }
    set front $next
  }
  return $found
}

# A fence holds the weight registers and the lane registers that they feed, and
# also the read selects and the update adders between them. Fencing the
# registers alone pushes that logic outside, and every update then crosses the
# fence edge twice.
proc fence_members {branch} {
  set registers {}
  foreach cell [get_cells -quiet [format $::weight_file_pattern $branch]] {
    lappend registers [sta::sta_to_db_inst $cell]
  }
  foreach pattern $::lane_register_patterns {
    foreach cell [get_cells -quiet [format $pattern $branch]] {
      set inst [sta::sta_to_db_inst $cell]
      if {[[$inst getMaster] isSequential]} {
        lappend registers $inst
      }
    }
  }
  set members $registers
  foreach inst $registers {
    if {![string match "*.weight*" [$inst getName]] || [$inst findITerm D] eq "NULL"} {
      continue
    }
    lappend members {*}[cone [$inst findITerm D] in] {*}[cone [$inst findITerm Q] out]
  }
  return [lsort -unique $members]
}

# Buffers and cells that repair adds join no region, and would be legalized
# outside the fence although they serve its nets. Each one whose neighbours all
# lie in one region joins it.
proc adopt_repair_cells {} {
  set adopted 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getRegion] ne "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set regions {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst} {
          set region [$neighbour getRegion]
          lappend regions [expr {$region eq "NULL" ? "" : [$region getName]}]
        }
      }
    }
    set regions [lsort -unique $regions]
    if {[llength $regions] == 1 && [lindex $regions 0] ne ""} {
      [[ord::get_db_block] findRegion [lindex $regions 0]] addInst $inst
      incr adopted
    }
  }
  puts "repair cells adopted by fences: $adopted"
}

proc snap {value pitch origin} {
  return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}

# Each fence is a square against its notch edge, next to the inner corner, and
# grows along the edge where the band is too shallow for it.
proc make_fence {branch} {
  set insts [fence_members $branch]
  if {[llength $insts] == 0} {
    error "no weight file cells for u_eq$branch"
  }
  set area [expr {[member_area $insts] / $::fence_density}]
  set side [expr {sqrt($area)}]
  set x0 [outline core_x0]
  set y0 [outline core_y0]
  set notch_x [outline notch_x]
  set notch_y [outline notch_y]
  if {$branch == 0} {
    set height [expr {min($side, [outline core_y1] - $notch_y)}]
    set width [expr {$area / $height}]
    set box [list [snap [expr {$notch_x - $width}] $::site_width $x0] $notch_y \
               $notch_x [snap [expr {$notch_y + $height}] $::row_height $y0]]
  } else {
    set height [expr {min($side, $notch_y - $y0)}]
    set width [expr {$area / $height}]
    set box [list $notch_x [snap [expr {$notch_y - $height}] $::row_height $y0] \
               [snap [expr {$notch_x + $width}] $::site_width $x0] $notch_y]
  }
  # The placer keeps other cells out of an inclusive region as well.
  set region [odb::dbRegion_create [ord::get_db_block] eq${branch}_weights]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {dbu $value}]
  foreach inst $insts {
    $region addInst $inst
  }
  puts [format "fence eq%d_weights: %d cells, %.0f um2, box %s" $branch [llength $insts] \
          [member_area $insts] $box]
}

make_fence 0
make_fence 1

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup

# DETAILED PLACEMENT
adopt_repair_cells
detailed_placement
optimize_mirroring
check_placement -verbose

# WEIGHT DISTANCE
# Farthest Manhattan distance between any two fenced cells of one branch, an
# upper bound for the distance from a weight flop to the lane registers.
foreach branch {0 1} {
  set sum_min 1e18; set sum_max -1e18; set diff_min 1e18; set diff_max -1e18
  foreach inst [[$block findRegion eq${branch}_weights] getRegionInsts] {
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set sum_min [expr {min($sum_min, $x + $y)}]
    set sum_max [expr {max($sum_max, $x + $y)}]
    set diff_min [expr {min($diff_min, $x - $y)}]
    set diff_max [expr {max($diff_max, $x - $y)}]
  }
  puts [format "u_eq%d fenced cells span %.1f um" $branch \
          [expr {max($sum_max - $sum_min, $diff_max - $diff_min)}]]
}

# TIMING AT THE SLOW CORNER
estimate_parasitics -placement
set report $build_dir/place_timing.rpt
report_worst_slack -max -digits 3 > $report
report_tns -digits 3 >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
report_design_area >> $report
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area

save_stage place
