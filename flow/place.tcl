source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] spares.tcl]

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

# A fence holds one lane of a branch: the weight registers of its taps, the
# lane registers that they feed, and the read selects and update adders
# between them. Fencing the registers alone pushes that logic outside, and
# every update then crosses the fence edge twice.
proc index_of {name position} {
  set indices [regexp -all -inline {\\?\[(\d+)\\?\]} $name]
  return [lindex $indices [expr {2 * $position + 1}]]
}

# Taps and lanes of a branch, counted from the weight registers' tap index
# and the lane registers' first index. Tap t belongs to lane t / taps_per_lane.
proc count_lanes {branch} {
  set taps 0
  foreach cell [get_cells -quiet [format $::weight_file_pattern $branch]] {
    if {[regexp {g_tap\\?\[(\d+)\\?\]} [get_full_name $cell] -> tap]
        && [[[sta::sta_to_db_inst $cell] getMaster] isSequential]} {
      set taps [expr {max($taps, $tap + 1)}]
    }
  }
  set lanes {}
  foreach pattern $::lane_register_patterns {
    foreach cell [get_cells -quiet [format $pattern $branch]] {
      if {[index_of [get_full_name $cell] 1] ne "" && [[[sta::sta_to_db_inst $cell] getMaster] isSequential]} {
        lappend lanes [index_of [get_full_name $cell] 0]
      }
    }
  }
  set lane_count [llength [lsort -unique $lanes]]
  if {$taps == 0 || $lane_count == 0} {
    error "no weight or lane registers in u_eq$branch"
  }
  set ::lane_count $lane_count
  set ::taps_per_lane [expr {($taps + $lane_count - 1) / $lane_count}]
  puts "u_eq$branch: $taps taps in $lane_count lanes of $::taps_per_lane"
}

proc lane_registers {branch lane} {
  set registers {}
  foreach cell [get_cells -quiet [format $::weight_file_pattern $branch]] {
    set inst [sta::sta_to_db_inst $cell]
    set tap [index_of [$inst getName] 0]
    if {$tap ne "" && $tap / $::taps_per_lane == $lane} {
      lappend registers $inst
    }
  }
  # Controls with a single index (step_group, coef_group) serve every lane and
  # stay outside.
  foreach pattern $::lane_register_patterns {
    foreach cell [get_cells -quiet [format $pattern $branch]] {
      set inst [sta::sta_to_db_inst $cell]
      if {[[$inst getMaster] isSequential] && [index_of [$inst getName] 1] ne ""
          && [index_of [$inst getName] 0] == $lane} {
        lappend registers $inst
      }
    }
  }
  return $registers
}

proc fence_members {registers} {
  set members $registers
  foreach inst $registers {
    if {![string match "*.weight*" [$inst getName]] || [$inst findITerm D] eq "NULL"} {
      continue
    }
    lappend members {*}[cone [$inst findITerm D] in] {*}[cone [$inst findITerm Q] out]
  }
  return [lsort -unique $members]
}

# Loads of every output of a cell, or nothing if one of them is a port.
proc load_insts {inst} {
  set loads {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return {}
    }
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        lappend loads [$other getInst]
      }
    }
  }
  return $loads
}

# The read-select decode and the step logic ahead of the lane registers drive
# only members, but the cones above stop short of them. Left outside, they and
# their buffers land on the fence edge, and the selects cross the whole fence
# from there. Every combinational cell whose loads are all members joins, up
# the fan-in.
proc add_private_fanin {members} {
  set inside [dict create]
  foreach inst $members {
    dict set inside $inst 1
  }
  set front $members
  while {[llength $front] > 0} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach other [$net getITerms] {
          set driver [$other getInst]
          if {![$other isOutputSignal] || [dict exists $inside $driver]
              || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
            continue
          }
          set loads [load_insts $driver]
          set private [expr {[llength $loads] > 0}]
          foreach load $loads {
            if {![dict exists $inside $load]} {
              set private 0
              break
            }
          }
          if {$private} {
            dict set inside $driver 1
            lappend next $driver
          }
        }
      }
    }
    set front $next
  }
  return [dict keys $inside]
}

proc inside_region {inst} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach region [[ord::get_db_block] getRegions] {
    foreach area [$region getBoundaries] {
      if {$x >= [$area xMin] && $x <= [$area xMax] && $y >= [$area yMin] && $y <= [$area yMax]} {
        return $region
      }
    }
  }
  return NULL
}

# Buffers and cells that repair adds join no region, and would be legalized
# outside the fence although they serve its nets. Each one whose neighbours all
# lie in one region joins it, and so does one that stands in a fence and drives
# only its members. Repeaters far out on a net into the fence stay where they are.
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
    if {([llength $regions] != 1 || [lindex $regions 0] eq "") && [inside_region $inst] ne "NULL"} {
      set regions {}
      foreach load [load_insts $inst] {
        set region [$load getRegion]
        lappend regions [expr {$region eq "NULL" ? "" : [$region getName]}]
      }
      set regions [lsort -unique $regions]
    }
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

# The lanes of a branch form a block of equal squares, two wide, in the inner
# corner against its notch edge, lane 0 at the corner. The box is sized for the
# weight registers, lane registers and their cones alone, and private fan-in
# then packs in above fence_density. A square of side s keeps every weight
# flop within 2s (Manhattan) of its lane registers, so the side may not pass
# half of weight_distance_limit.
proc make_lane_fences {branch} {
  count_lanes $branch
  set lanes {}
  set owner [dict create]
  for {set lane 0} {$lane < $::lane_count} {incr lane} {
    set registers [lane_registers $branch $lane]
    if {[llength $registers] == 0} {
      error "no weight registers for lane $lane of u_eq$branch"
    }
    set members [fence_members $registers]
    foreach inst $members {
      dict lappend owner $inst $lane
    }
    lappend lanes $members
  }

  # Decode and control logic reached from several lanes stays outside.
  set shared 0
  dict for {inst owners} $owner {
    if {[llength [lsort -unique $owners]] > 1} {
      incr shared
    }
  }
  set side 0.0
  set fenced {}
  for {set lane 0} {$lane < $::lane_count} {incr lane} {
    set members {}
    foreach inst [lindex $lanes $lane] {
      if {[llength [lsort -unique [dict get $owner $inst]]] == 1} {
        lappend members $inst
      }
    }
    set side [expr {max($side, sqrt([member_area $members] / $::fence_density))}]
    lappend fenced [add_private_fanin $members]
  }
  set side [expr {ceil($side / $::row_height) * $::row_height}]
  if {2 * $side > $::weight_distance_limit} {
    error [format "lane fences of u_eq%d need %.0f um squares, too large for the weight distance" $branch $side]
  }

  set x0 [outline core_x0]
  set y0 [outline core_y0]
  set notch_x [outline notch_x]
  set notch_y [outline notch_y]
  for {set lane 0} {$lane < $::lane_count} {incr lane} {
    set column [expr {$lane % 2}]
    set row [expr {$lane / 2}]
    if {$branch == 0} {
      set box [list [expr {$notch_x - ($column + 1) * $side}] [expr {$notch_y + $row * $side}] \
                 [expr {$notch_x - $column * $side}] [expr {$notch_y + ($row + 1) * $side}]]
    } else {
      set box [list [expr {$notch_x + $column * $side}] [expr {$notch_y - ($row + 1) * $side}] \
                 [expr {$notch_x + ($column + 1) * $side}] [expr {$notch_y - $row * $side}]]
    }
    lassign $box left bottom right top
    set box [list [snap $left $::site_width $x0] [snap $bottom $::row_height $y0] \
               [snap $right $::site_width $x0] [snap $top $::row_height $y0]]
    set insts [lindex $fenced $lane]
    # The placer keeps other cells out of an inclusive region as well.
    set region [odb::dbRegion_create [ord::get_db_block] eq${branch}_lane$lane]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box {dbu $value}]
    foreach inst $insts {
      $region addInst $inst
    }
    puts [format "fence eq%d_lane%d: %d cells, %.0f um2, %.0f%% of box %s" $branch $lane [llength $insts] \
            [member_area $insts] [expr {100.0 * [member_area $insts] / ($side * $side)}] $box]
  }
  puts "u_eq$branch: $shared cells shared between lanes left outside the fences"
}

make_lane_fences 0
make_lane_fences 1

# P BANK CHANNELS
# Each pair's channel holds its banks' output registers, next to the A_DOUT
# pins, and a soft blockage keeps the global placer's logic out of it, so
# that its tracks carry the pair's own wires to the lane. Ties, repair and
# clock buffers may still stand in it.
proc make_bank_channels {} {
  set block [ord::get_db_block]
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::bank_masters
        && [regexp {g_lane\[(\d+)\].*g_parity\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> lane parity]} {
      dict set banks $lane $parity $inst
    }
  }
  dict for {lane pair} $banks {
    set lower [[dict get $pair 0] getBBox]
    set upper [[dict get $pair 1] getBBox]
    set blockage [odb::dbBlockage_create $block [$lower xMin] [$lower yMax] [$lower xMax] [$upper yMin]]
    $blockage setSoft
    puts [format "channel of lane %d: soft blockage %.2f to %.2f um" $lane \
            [microns [$lower yMax]] [microns [$upper yMin]]]
    place_bank_registers [dict get $pair 0]
    place_bank_registers [dict get $pair 1]
  }
}

# A_DOUT's read path leaves about 0.6 ns for wire and skew, so each output
# register stands at its own pin, in the two channel rows next to the bank,
# even bits in the nearer row. They are fixed for the placer.
proc place_bank_registers {macro} {
  set block [ord::get_db_block]
  set box [$macro getBBox]
  set y0 [dbu [outline core_y0]]
  set x0 [dbu [outline core_x0]]
  set pitch [dbu $::row_height]
  set site [dbu $::site_width]
  set halo [dbu $::macro_halo]
  if {[$macro getOrient] in {R180 MX}} {
    set near [expr {$y0 + int(ceil(double([$box yMax] + $halo - $y0) / $pitch)) * $pitch}]
    set rows [list $near [expr {$near + $pitch}]]
  } else {
    set near [expr {$y0 + int(floor(double([$box yMin] - $halo - $y0) / $pitch)) * $pitch - $pitch}]
    set rows [list $near [expr {$near - $pitch}]]
  }
  set orients {}
  foreach row [$block getRows] {
    dict set orients [[$row getBBox] yMin] [$row getOrient]
  }
  set placed 0
  foreach iterm [$macro getITerms] {
    if {![regexp {^A_DOUT\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load getInst] eq $macro || [[$load getMTerm] getName] ne "D"} {
        continue
      }
      set flop [$load getInst]
      set pin [$iterm getBBox]
      set centre [expr {([$pin xMin] + [$pin xMax]) / 2 - [[$flop getMaster] getWidth] / 2}]
      set x [expr {$x0 + round(double($centre - $x0) / $site) * $site}]
      set y [lindex $rows [expr {$bit % 2}]]
      $flop setOrient [dict get $orients $y]
      $flop setLocation $x $y
      $flop setPlacementStatus FIRM
      incr placed
    }
  }
  puts "[$macro getName]: $placed output registers at their pins"
}
make_bank_channels

# RESET AND SCAN ENABLE TREES
# Split a set of sink pins into count groups of equal size by cutting across
# the wider side of their spread, so that each group stays compact.
proc sink_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_sinks {sinks count} {
  if {$count <= 1} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [lindex $sink 1] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index [list 1 $axis] $sinks]
  set first [expr {$count / 2}]
  set cut [expr {round(double([llength $sorted]) * $first / $count)}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $first] \
            [split_sinks [lrange $sorted $cut end] [expr {$count - $first}]]]
}

# Each net of the tree drives at most tree_fanout pins. A node with n sinks
# below it gets just enough children for the levels that remain, so the leaf
# nets come out nearly full and every sink sits at the same depth. Repair must
# leave the tree alone, because setup repair does not see recovery checks and
# shrinks or unbuffers it.
proc build_tree {net sinks name} {
  set block [ord::get_db_block]
  set fanout $::tree_fanout
  set count [llength $sinks]
  if {$count <= $fanout} {
    foreach sink $sinks {
      [lindex $sink 0] connect $net
    }
    return
  }
  set reach $fanout
  while {$reach * $fanout < $count} {
    set reach [expr {$reach * $fanout}]
  }
  set groups [split_sinks $sinks [expr {($count + $reach - 1) / $reach}]]
  set master [[ord::get_db] findMaster [expr {$reach == $fanout ? $::tree_leaf_buffer : $::tree_buffer}]]
  set index 0
  foreach group $groups {
    set child_name ${name}_$index
    set buffer [odb::dbInst_create $block $master $child_name]
    set child [odb::dbNet_create $block ${child_name}_net]
    set sum_x 0
    set sum_y 0
    set regions {}
    foreach sink $group {
      lassign [lindex $sink 1] x y
      incr sum_x $x
      incr sum_y $y
      lappend regions [lindex $sink 2]
    }
    set x [expr {$sum_x / [llength $group] - [$master getWidth] / 2}]
    set y [expr {$sum_y / [llength $group] - [$master getHeight] / 2}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set regions [lsort -unique $regions]
    if {[llength $regions] == 1 && [lindex $regions 0] ne "NULL"} {
      [lindex $regions 0] addInst $buffer
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $child
    build_tree $child $group $child_name
    $buffer setDoNotTouch 1
    $child setDoNotTouch 1
    incr index
  }
}

# Timing-driven placement buffers these nets on its own, with buffers and
# inverters mixed. Those are taken out, and the pins behind them become sinks
# of the new tree. An inverter stays as a sink where some pin behind it takes
# the inverted signal, as logic on the reset can.
proc repeater_output {inst} {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
    return NULL
  }
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getNet]
    }
  }
  return NULL
}

# Whether the repeaters below a net can all go: a buffer can, an inverter
# can where its own loads can take the flipped signal, and other pins must see
# the root polarity or sit behind an inverter that stays.
proc removable_below {net inverted} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [repeater_output $inst]
    set flip [string match sg13g2_inv_* [[$inst getMaster] getName]]
    if {$output ne "NULL" && [removable_below $output [expr {$inverted ^ $flip}]]} {
      continue
    }
    if {$inverted} {
      return 0
    }
  }
  return 1
}

proc unbuffer_sinks {net {inverted 0}} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [repeater_output $inst]
    set flip [string match sg13g2_inv_* [[$inst getMaster] getName]]
    if {$output ne "NULL" && [removable_below $output [expr {$inverted ^ $flip}]]} {
      lappend sinks {*}[unbuffer_sinks $output [expr {$inverted ^ $flip}]]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    } elseif {$inverted} {
      error "[$inst getName] takes [$net getName] inverted"
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Sinks in the channel of a macro pair get a subtree of their own under a
# buffer at the channel's east mouth, which is a sink of the tree outside; a
# tree net with pins on both sides of a macro would run out round the mouth
# and back. The subtrees take the numbers 9 and up, above those of a node's
# children.
proc buffer_net {net name} {
  set block [ord::get_db_block]
  set channels [macro_channel_boxes]
  set sinks {}
  set channel_sinks {}
  foreach iterm [unbuffer_sinks $net] {
    $iterm disconnect
    set sink [list $iterm [sink_location $iterm] [[$iterm getInst] getRegion]]
    lassign [lindex $sink 1] x y
    set zone -1
    foreach box $channels index [lsearch -all $channels *] {
      lassign $box x0 y0 x1 y1
      if {[microns $x] >= $x0 && [microns $x] <= $x1 && [microns $y] >= $y0 && [microns $y] <= $y1} {
        set zone $index
      }
    }
    if {$zone < 0} {
      lappend sinks $sink
    } else {
      dict lappend channel_sinks $zone $sink
    }
  }
  set master [[ord::get_db] findMaster $::tree_buffer]
  set subtrees {}
  dict for {zone group} $channel_sinks {
    lassign [lindex $channels $zone] x0 y0 x1 y1
    set sub ${name}_[expr {9 + $zone}]
    set buffer [odb::dbInst_create $block $master $sub]
    set child [odb::dbNet_create $block ${sub}_net]
    set x [expr {[dbu [expr {$x1 - $::macro_halo}]] - [$master getWidth]}]
    set y [dbu [expr {($y0 + $y1) / 2}]]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm X] connect $child
    build_tree $child $group $sub
    $child setDoNotTouch 1
    lappend sinks [list [$buffer findITerm A] [list $x $y] NULL]
    lappend subtrees $buffer
  }
  build_tree $net $sinks $name
  foreach buffer $subtrees {
    $buffer setDoNotTouch 1
  }
  set masters [dict create]
  foreach sink $sinks {
    dict incr masters [[[[lindex $sink 0] getInst] getMaster] getName]
  }
  puts [format "%s: %d sinks under %s (%s)" $name [llength $sinks] [$net getName] $masters]
}

# The synchronizer output passes one gate (the scan_mode override) before it
# fans out, and placement may have buffered the way to that gate.
proc reset_net {sync_output} {
  set front [list [[ord::get_db_block] findNet $sync_output]]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] isSequential]} {
          continue
        }
        set output [repeater_output $inst]
        if {$output ne "NULL"} {
          lappend next $output
          continue
        }
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal]} {
            return [$pin getNet]
          }
        }
      }
    }
    set front $next
  }
  error "no reset gate behind $sync_output"
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# TIE CELLS
# Synthesis ties the reset pins of the flops without reset, about 220, to one
# cell, which repair would then buffer like a signal. Any repeaters on a tie
# net go, and each load gets a tie cell of its own beside it.
set ties [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] in {sg13g2_tiehi sg13g2_tielo} ? $inst : [continue]}
}]
foreach inst $ties {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      foreach sink [unbuffer_sinks $net] {
        $sink disconnect
        $sink connect $net
      }
    }
  }
}
repair_tie_fanout -separation 1 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 1 sg13g2_tielo/L_LO

# TREES FROM PLACED SINKS
set tree_roots [list [reset_net u_core_reset.g_delay.q] [reset_net u_axi_reset.u_sync.q] $scan_enable]
foreach net $tree_roots name {core_reset_tree axi_reset_tree scan_enable_tree} {
  buffer_net $net $name
}

place_spare_groups

# REPAIR
# The root net of each tree stays free, so repair_design puts repeaters on the
# long run from the synchronizer to the first level.
estimate_parasitics -placement
repair_design
repair_timing -setup

# DETAILED PLACEMENT
adopt_repair_cells
detailed_placement

# REPAIR AFTER LEGALIZATION
# Legalization moves cells by up to a few hundred microns (out of macro halos
# and fences), which leaves small gates driving long wires. A second setup
# repair on the legal placement sizes or buffers them.
estimate_parasitics -placement
repair_timing -setup
remove_unloaded
adopt_repair_cells
detailed_placement
optimize_mirroring
check_placement -verbose

# WEIGHT DISTANCE
# Farthest Manhattan distance between any two cells of one lane fence, an
# upper bound for the distance from a weight flop to its lane registers.
foreach region [$block getRegions] {
  set sum_min 1e18; set sum_max -1e18; set diff_min 1e18; set diff_max -1e18
  foreach inst [$region getRegionInsts] {
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set sum_min [expr {min($sum_min, $x + $y)}]
    set sum_max [expr {max($sum_max, $x + $y)}]
    set diff_min [expr {min($diff_min, $x - $y)}]
    set diff_max [expr {max($diff_max, $x - $y)}]
  }
  puts [format "%s cells span %.1f um" [$region getName] \
          [expr {max($sum_max - $sum_min, $diff_max - $diff_min)}]]
}

# TIMING AT THE SLOW CORNER
estimate_parasitics -placement
set report $build_dir/place_timing.rpt
report_worst_slack -max -digits 3 > $report
report_tns -digits 3 >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area

save_stage place
