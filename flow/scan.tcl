source [file join [file dirname [info script]] settings.tcl]

load_stage place
set block [ord::get_db_block]

# One chain for each scan_in port, the last on aclk.
set scan_chains [llength [lsearch -all [lmap term [$block getBTerms] {$term getName}] {scan_in\[*}]]
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use $dont_use

# SCAN FLOPS BY CLOCK
# Clock gates and any buffers on the way are followed back to a clock port,
# so that registers behind a gate count as clk registers.
set clock_of_net [dict create]
proc clock_port {net} {
  set path {}
  set port ""
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set name [$net getName]
    if {[dict exists $::clock_of_net $name]} {
      set port [dict get $::clock_of_net $name]
      break
    }
    lappend path $name
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set port [[lindex $bterms 0] getName]
      break
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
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
  foreach name $path {
    dict set ::clock_of_net $name $port
  }
  return $port
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set domains [dict create clk {} aclk {}]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]] || [string match $spare_pattern [$inst getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $port]} {
    error "[$inst getName] is clocked from '$port', not clk or aclk"
  }
  dict lappend domains $port [list $inst {*}[center $inst]]
}
set core_flops [dict get $domains clk]
set bus_flops [dict get $domains aclk]
puts "scan flops: [llength $core_flops] on clk, [llength $bus_flops] on aclk"

# Flops whose clock passes a clock gate.
proc behind_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    if {[string match $::clock_gate_pattern [[$driver getMaster] getName]]} {
      return 1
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
  return 0
}

proc can_end {flop} {
  set inst [lindex $flop 0]
  return [expr {![string match $::synchronizer_pattern [$inst getName]] && ![behind_gate $inst]}]
}

# CHAIN REGIONS
# The clk flops are cut into groups across their spread, again and again, so
# that every chain covers one compact region. A chain must end on a flop that
# can end it, and the RLS engine and the weight files are wholly gated. Each
# cut therefore runs along the axis on which the fewest one-chain slices lack
# such a flop, and leaves every part at least one per chain, moving from the
# equal split as little as it must.
set free_flops [dict create]
foreach flop $core_flops {
  if {[can_end $flop]} {
    dict set free_flops [lindex $flop 0] 1
  }
}

proc bisect {flops count} {
  if {$count <= 1} {
    return [list $flops]
  }
  set first [expr {$count / 2}]
  set second [expr {$count - $first}]
  set xs [lsort -integer [lmap flop $flops {lindex $flop 1}]]
  set ys [lsort -integer [lmap flop $flops {lindex $flop 2}]]
  set wider [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set best {}
  foreach index [list $wider [expr {3 - $wider}]] {
    set sorted [lsort -integer -index $index $flops]
    set total [llength $sorted]
    set before [list 0]
    foreach flop $sorted {
      lappend before [expr {[lindex $before end] + [dict exists $::free_flops [lindex $flop 0]]}]
    }
    # Slices of one chain each along this axis that hold no free-running flop.
    set empty 0
    for {set slice 0} {$slice < $count} {incr slice} {
      set low [expr {$total * $slice / $count}]
      set high [expr {$total * ($slice + 1) / $count}]
      if {[lindex $before $high] == [lindex $before $low]} {
        incr empty
      }
    }
    set equal [expr {round(double($total) * $first / $count)}]
    set found ""
    for {set shift 0} {$shift < $total && $found eq ""} {incr shift} {
      foreach cut [list [expr {$equal - $shift}] [expr {$equal + $shift}]] {
        if {$cut < $first || $total - $cut < $second
            || $cut > $first * $::max_chain_length || $total - $cut > $second * $::max_chain_length} {
          continue
        }
        set free_first [lindex $before $cut]
        if {$free_first >= $first && [lindex $before end] - $free_first >= $second} {
          set found $cut
          break
        }
      }
    }
    set cost [list $empty $shift]
    if {$found ne "" && ($best eq {} || [lindex $cost 0] < [lindex $best 0 0]
                         || ([lindex $cost 0] == [lindex $best 0 0] && $shift < [lindex $best 0 1]))} {
      set best [list $cost $sorted $found]
    }
  }
  if {$best eq {}} {
    set sorted [lsort -integer -index $wider $flops]
    set best [list {} $sorted [expr {round(double([llength $sorted]) * $first / $count)}]]
  }
  lassign $best cost sorted cut
  return [concat [bisect [lrange $sorted 0 [expr {$cut - 1}]] $first] \
            [bisect [lrange $sorted $cut end] $second]]
}

set core_chains [expr {$scan_chains - 1}]
set regions [bisect $core_flops $core_chains]
lappend regions $bus_flops

# ENDING FLOPS
# A region that the cuts above could not give a free-running flop takes the
# one nearest to it from a region that has several.
set candidates {}
foreach region $regions {
  lappend candidates [lmap flop $region {expr {[can_end $flop] ? $flop : [continue]}}]
}
for {set index 0} {$index < [llength $regions]} {incr index} {
  if {[llength [lindex $candidates $index]] > 0} {
    continue
  }
  set xs [lsort -integer [lmap flop [lindex $regions $index] {lindex $flop 1}]]
  set ys [lsort -integer [lmap flop [lindex $regions $index] {lindex $flop 2}]]
  set best {}
  set best_distance 1e18
  for {set other 0} {$other < [llength $regions]} {incr other} {
    if {[llength [lindex $candidates $other]] < 2 || ($other == $scan_chains - 1) != ($index == $scan_chains - 1)} {
      continue
    }
    foreach flop [lindex $candidates $other] {
      lassign [lrange $flop 1 2] x y
      set gap [expr {max(0, [lindex $xs 0] - $x, $x - [lindex $xs end]) + max(0, [lindex $ys 0] - $y, $y - [lindex $ys end])}]
      if {$gap < $best_distance} {
        set best [list $other $flop]
        set best_distance $gap
      }
    }
  }
  if {$best eq {}} {
    error "no free-running flop for region $index"
  }
  lassign $best other flop
  set region [lindex $regions $other]
  lset regions $other [lreplace $region [lsearch -exact $region $flop] [lsearch -exact $region $flop]]
  set pool [lindex $candidates $other]
  lset candidates $other [lreplace $pool [lsearch -exact $pool $flop] [lsearch -exact $pool $flop]]
  lset regions $index [concat [lindex $regions $index] [list $flop]]
  lset candidates $index [list $flop]
  puts [format "region %d takes %s, %.0f um away" $index [[lindex $flop 0] getName] [microns $best_distance]]
}

# SERPENTINE ORDER
# A region is cut into stripes along its longer side, walked alternately
# forwards and backwards. For n flops over a stripe length L and a total
# width W, about sqrt(n W / 3 L) stripes give the shortest path. The count is
# rounded to an even number so that a chain ends on the side where it
# starts, which keeps both port links short.
proc serpentine {flops flip_stripes flip_walk {extra_stripe 0}} {
  set xs [lsort -integer [lmap flop $flops {lindex $flop 1}]]
  set ys [lsort -integer [lmap flop $flops {lindex $flop 2}]]
  set width [expr {max(1, [lindex $xs end] - [lindex $xs 0])}]
  set height [expr {max(1, [lindex $ys end] - [lindex $ys 0])}]
  if {$width >= $height} {
    set along 1; set across 2; set length $width; set span $height; set low [lindex $ys 0]
  } else {
    set along 2; set across 1; set length $height; set span $width; set low [lindex $xs 0]
  }
  set count [llength $flops]
  set stripes [expr {2 * max(1, round(sqrt(double($count) * $span / (3.0 * $length)) / 2.0)) + $extra_stripe}]
  set bins [dict create]
  foreach flop $flops {
    set stripe [expr {min($stripes - 1, int(double([lindex $flop $across] - $low) * $stripes / ($span + 1)))}]
    if {$flip_stripes} {
      set stripe [expr {$stripes - 1 - $stripe}]
    }
    dict lappend bins $stripe $flop
  }
  set order {}
  set forward [expr {!$flip_walk}]
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    if {[dict exists $bins $stripe]} {
      set direction [expr {$forward ? "-increasing" : "-decreasing"}]
      lappend order {*}[lsort -integer $direction -index $along [dict get $bins $stripe]]
    }
    set forward [expr {!$forward}]
  }
  return $order
}

proc port_center {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# A chain must not end on a synchronizer, whose first stage would then drive
# a port besides its second stage, nor on a flop behind a clock gate, whose
# late clock would skew the scan output against the other ports. Of the last
# few flops, the one with the lightest Q net moves to the end, because it
# also drives the long link to the scan output.
proc choose_chain_end {order} {
  set best -1
  set best_loads 1e9
  set first [expr {max(0, [llength $order] - 8)}]
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {$index < $first && $best >= 0} {
      break
    }
    set inst [lindex $order $index 0]
    if {![can_end [lindex $order $index]]} {
      continue
    }
    set net [[$inst findITerm Q] getNet]
    set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]]}]
    if {$loads < $best_loads} {
      set best $index
      set best_loads $loads
    }
  }
  if {$best < 0} {
    error "no flop to end a chain on among [llength $order]"
  }
  return [concat [lreplace $order $best $best] [list [lindex $order $best]]]
}

# Of the eight ways to walk a region (either end first, either side first,
# ending on the side where the walk starts or across), the one whose ends lie
# nearest the chain's ports, counting the jump to the flop that ends it, is
# kept. Where a region's free-running flops lie on its far side, the walk can
# then end there.
proc chain_order {flops chain} {
  set input [port_center "scan_in\[$chain\]"]
  set output [port_center "scan_out\[$chain\]"]
  set best {}
  set best_cost 1e18
  foreach extra_stripe {0 1} {
    foreach flip_stripes {0 1} {
      foreach flip_walk {0 1} {
        set order [choose_chain_end [serpentine $flops $flip_stripes $flip_walk $extra_stripe]]
        set cost [expr {[distance $input [lrange [lindex $order 0] 1 2]]
                        + [distance $output [lrange [lindex $order end] 1 2]]
                        + [distance [lrange [lindex $order end-1] 1 2] [lrange [lindex $order end] 1 2]]}]
        if {$cost < $best_cost} {
          set best $order
          set best_cost $cost
        }
      }
    }
  }
  return $best
}

# Regions go to chains from the bottom up, like the scan ports on the west edge.
set by_height {}
for {set index 0} {$index < $core_chains} {incr index} {
  set ys [lmap flop [lindex $regions $index] {lindex $flop 2}]
  lappend by_height [list $index [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
set core_ports {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lappend core_ports [list $chain [lindex [port_center "scan_in\[$chain\]"] 1]]
}
set chain_region [dict create [expr {$scan_chains - 1}] [expr {$scan_chains - 1}]]
foreach region [lsort -integer -index 1 $by_height] port [lsort -integer -index 1 $core_ports] {
  dict set chain_region [lindex $port 0] [lindex $region 0]
}

set chains [dict create]
set end_jumps {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set flops [lindex $regions [dict get $chain_region $chain]]
  if {[llength $flops] == 0 || [llength $flops] > $max_chain_length} {
    error "chain $chain would hold [llength $flops] flops"
  }
  dict set chains $chain [chain_order $flops $chain]
  set order [dict get $chains $chain]
  lappend end_jumps [microns [distance [lrange [lindex $order end-1] 1 2] [lrange [lindex $order end] 1 2]]]
}
puts [format "chain ends: longest jump to the end flop %.0f um" [tcl::mathfunc::max {*}$end_jumps]]

# STITCHING
# A link loads the Q net and slows the functional paths from that flop (one
# 310 um link took 0.87 ns from a path, and 9 fF on a short one 0.05 ns).
# Links longer than scan_hop_limit, and those from flops with less than
# guard_slack on Q, therefore start at a small buffer beside the flop.
set scan_hop_limit [dbu 50.0]
set guard_slack 0.6
estimate_parasitics -placement
set guarded [dict create]
foreach flop [concat $core_flops $bus_flops] {
  set inst [lindex $flop 0]
  if {[get_property [get_pins "[$inst getName]/Q"] slack_max] < $guard_slack} {
    dict set guarded $inst 1
  }
}

# A buffer goes beside its flop, and into the flop's fence if it has one.
proc buffer_beside {inst master name location input output} {
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  if {[$inst getRegion] ne "NULL"} {
    [$inst getRegion] addInst $buffer
  }
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
}

# Every flop shifts from the previous flop's Q. A flop whose Q was unused gets
# a net of its own for the link.
set hop_buffers 0
set longest_hop 0
set wirelength 0
set scan_nets {}
dict for {chain order} $chains {
  set in_name "scan_in\[$chain\]"
  set out_name "scan_out\[$chain\]"
  set in_port [$block findBTerm $in_name]
  set source [$in_port getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block $in_name]
    $in_port connect $source
  }
  lappend scan_nets $source
  set previous [port_center $in_name]
  foreach flop $order {
    set inst [lindex $flop 0]
    set here [lrange $flop 1 2]
    set hop [distance $previous $here]
    if {$inst ne [lindex $order 0 0] && ($hop > $scan_hop_limit || [dict exists $guarded $previous_inst])} {
      set link [odb::dbNet_create $block "scan_hop_$hop_buffers"]
      buffer_beside $previous_inst sg13g2_buf_1 "scan_hop_buffer_$hop_buffers" $previous $source $link
      set source $link
      lappend scan_nets $link
      incr hop_buffers
    }
    set data [$inst findITerm SCD]
    $data disconnect
    $data connect $source
    if {$inst ne [lindex $order 0 0]} {
      set longest_hop [expr {max($longest_hop, $hop)}]
    }
    incr wirelength $hop
    set previous $here
    set previous_inst $inst
    set output [$inst findITerm Q]
    set source [$output getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "scan_link_[$inst getName]"]
      $output connect $source
      lappend scan_nets $source
    }
  }

  # The tie cell that held the output low goes, and a buffer beside the last
  # flop drives the port, so the link to the west edge loads no functional net.
  set out_port [$block findBTerm $out_name]
  set out_net [$out_port getNet]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block $out_name]
    $out_port connect $out_net
  }
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
        error "$out_name is driven by [$tie getName], not a tie cell"
      }
      odb::dbInst_destroy $tie
    }
  }
  buffer_beside $previous_inst sg13g2_buf_2 "scan_out_buffer_$chain" $previous $source $out_net
  lappend scan_nets $out_net
  incr wirelength [distance $previous [port_center $out_name]]
}
global_connect

# CHAIN MAP
set lengths [lmap order [dict values $chains] {llength $order}]
set map [open $build_dir/scan_chains.txt w]
puts $map "# chain order instance clock"
dict for {chain order} $chains {
  set clock [expr {$chain == $scan_chains - 1 ? "aclk" : "clk"}]
  set position 0
  foreach flop $order {
    puts $map "$chain $position [[lindex $flop 0] getName] $clock"
    incr position
  }
}
close $map
puts [format "scan chains: %d, longest %d, shortest %d, core chains %d to %d, bus chain %d" \
        [dict size $chains] [tcl::mathfunc::max {*}$lengths] [tcl::mathfunc::min {*}$lengths] \
        [tcl::mathfunc::min {*}[lrange $lengths 0 end-1]] [tcl::mathfunc::max {*}[lrange $lengths 0 end-1]] \
        [lindex $lengths end]]
puts [format "scan wirelength estimate: %.0f um (Manhattan, ports and flops)" [microns $wirelength]]
puts [format "scan links buffered: %d (over %.0f um, or from %d flops under %.1f ns of slack), longest link %.0f um" \
        $hop_buffers [microns $scan_hop_limit] [dict size $guarded] $guard_slack [microns $longest_hop]]

# REPAIR AND LEGALIZATION
# A second repair over the whole block rebuffers and resizes cells that place
# left near their limits (one weak fanout buffer cost 0.4 ns). Every other net
# and cell is held, so that the repairs work on the scan links and ports alone.
# Held cells are also firm for legalization, which otherwise moved flops by
# up to 34 um to make room for the buffers beside them.
set held_nets {}
foreach net [$block getNets] {
  if {![$net isDoNotTouch] && [$net getSigType] eq "SIGNAL"} {
    lappend held_nets $net
    $net setDoNotTouch 1
  }
}
foreach net $scan_nets {
  $net setDoNotTouch 0
}
set held_insts {}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch] && [$inst getPlacementStatus] eq "PLACED"
      && ![string match scan_*_buffer_* [$inst getName]]} {
    lappend held_insts $inst
    $inst setDoNotTouch 1
    $inst setPlacementStatus FIRM
  }
}
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst $held_insts {
  $inst setDoNotTouch 0
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# TIMING AT THE SLOW CORNER
estimate_parasitics -placement
set report $build_dir/scan_timing.rpt
report_worst_slack -max -digits 3 > $report
report_tns -digits 3 >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
report_worst_slack -max -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage scan

# NETLIST FOR THE SHIFT TEST
write_verilog $build_dir/scan.v
