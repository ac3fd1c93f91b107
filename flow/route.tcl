source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stages.tcl]

# The port budgets follow the built tree from the first read of the SDC on.
set ::clock_tree_built 1
load_corners cts
set block [ord::get_db_block]
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use $dont_use
set_propagated_clock [all_clocks]

# RESET AND SCAN ENABLE TREES
# The nets of these trees run beside switching wires, and the router warned
# that coupling could flip reset pins in release 1.3. Every net below the
# root gets twice the spacing. Reset pins that lie more than tree_far_sink
# from their leaf buffer, where a leaf's sinks straddle a macro, get a buffer
# beside them. A reset net whose pins still span more than tree_long_net
# gets the strongest buffer as its driver, and every other reset leaf one
# size up. Reset nets whose pins span more than tree_wide_net get triple
# spacing, since the router warned on such a net with double spacing.
create_ndr -name tree_space -spacing *2 -width *1
create_ndr -name tree_wide -spacing *3 -width *1
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
set far_groups {}
set reset_nets {}
set tree_nets 0
foreach net [$block getNets] {
  if {![regexp {^(core_reset|axi_reset|scan_enable)_tree(_\d+)+_net$} [$net getName] -> tree]} {
    continue
  }
  assign_ndr -ndr tree_space -net [$net getName]
  incr tree_nets
  if {$tree eq "scan_enable"} {
    continue
  }
  lappend reset_nets $net
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  lassign [pin_xy $driver] driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "RESET_B"} {
      lassign [pin_xy $iterm] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $tree_far_sink} {
        lappend far [list $iterm $x $y]
      }
    }
  }
  # Far pins close to each other share one buffer.
  while {[llength $far] > 0} {
    lassign [lindex $far 0] first first_x first_y
    set group {}
    set rest {}
    foreach sink $far {
      lassign $sink iterm x y
      if {abs($x - $first_x) + abs($y - $first_y) <= $tree_far_sink / 2} {
        lappend group $sink
      } else {
        lappend rest $sink
      }
    }
    lappend far_groups $group
    set far $rest
  }
}
set index 0
foreach group $far_groups {
  set pins {}
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $group {
    lassign $sink iterm x y
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set tree_net [[lindex $group 0 0] getNet]
  $tree_net setDoNotTouch 0
  set buffer [insert_buffer -buffer_cell $reset_leaf_buffer -load_pins $pins \
                -location [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]] \
                -buffer_name tree_far_$index -net_name tree_far_${index}_net]
  set buffer [$block findInst [get_full_name $buffer]]
  set net [[$buffer findITerm X] getNet]
  assign_ndr -ndr tree_space -net [$net getName]
  $buffer setDoNotTouch 1
  $net setDoNotTouch 1
  $tree_net setDoNotTouch 1
  incr index
}
detailed_placement
# A net with pins both inside and outside a macro pair's channel runs out
# through the channel's east mouth, which its span then includes.
set channels [macro_channel_boxes]
proc channel_of {x y} {
  set index 0
  foreach box $::channels {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $index
    }
    incr index
  }
  return -1
}
set upsized 0
set widened 0
foreach net $reset_nets {
  set xs {}
  set ys {}
  set driver ""
  set inside {}
  foreach iterm [$net getITerms] {
    lassign [pin_xy $iterm] x y
    lappend xs $x
    lappend ys $y
    lappend inside [channel_of $x $y]
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  foreach channel [lsort -unique $inside] {
    if {$channel >= 0 && [llength [lsort -unique $inside]] > 1} {
      lassign [lindex $channels $channel] x0 y0 x1 y1
      lappend xs [expr {$x1 + $macro_halo}]
      lappend ys [expr {($y0 + $y1) / 2}]
    }
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                  + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span > $tree_wide_net} {
    assign_ndr -ndr tree_wide -net [$net getName]
    incr widened
  }
  set master [[$driver getMaster] getName]
  if {$span > $tree_long_net && $master ne "sg13g2_buf_16"} {
    set master sg13g2_buf_16
  } elseif {$master eq $tree_leaf_buffer} {
    set master $reset_leaf_buffer
  } else {
    continue
  }
  $driver setDoNotTouch 0
  $driver swapMaster [[ord::get_db] findMaster $master]
  $driver setDoNotTouch 1
  incr upsized
}
puts "tree nets with double spacing: $tree_nets, buffers for far reset pins: [llength $far_groups],\
  reset drivers upsized: $upsized, reset nets at triple spacing: $widened"

# GLOBAL ROUTE
# Crowding Metal2 slows detailed routing most, so it gives up the largest
# share. The tracks from the floorplan already sit on the cells' grid.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_report_file $build_dir/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# REPAIR ON GLOBAL ROUTES
# A setup margin here made the result worse, so none is asked for.
widen_crossings
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 0.1
restore_crossings
remove_unloaded
detailed_placement
check_placement -verbose
global_route -congestion_report_file $build_dir/congestion.rpt
estimate_parasitics -global_routing
report_corners $build_dir/groute_timing.rpt

# ANTENNAS
repair_antennas sg13g2_antennanp -ratio_margin 30
check_antennas -report_file $build_dir/antenna.rpt

# FILL
# Filler cells only, because the decap cells break Metal1 spacing (M1.b).
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
save_stage groute

# DETAILED ROUTE
set_thread_count 8
detailed_route -output_drc $build_dir/route_drc.rpt -droute_end_iter 64

# CLOCKS KEPT AS BUILT
# The routed repair may delay the clocks of late registers. Port registers
# and synchronizers keep the tree's arrival, so that the port skew stays as
# built (0.36 ns with the ports' clocks moved, run 32, against 0.12 ns in
# release 1.2): their clock nets are left untouched through the repair. Port
# registers are traced from each switching port through repeaters.
set kept_cells [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [regexp {^(clk|aclk|rst_n|aresetn|scan_)} [$bterm getName]]} {
    continue
  }
  set outward [expr {[$bterm getIoType] eq "OUTPUT"}]
  set nets [list [$bterm getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {$outward != [$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_*df* $master]} {
        dict set kept_cells [$inst getName] 1
      } elseif {[regexp $repeater_pattern $master]} {
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] != $outward && [$other getSigType] eq "SIGNAL"} {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
}
set port_count [dict size $kept_cells]
foreach inst [$block getInsts] {
  if {[regexp {\.u_sync\.} [$inst getName]]} {
    dict set kept_cells [$inst getName] 1
  }
}
set kept_nets {}
foreach name [dict keys $kept_cells] {
  set clock_pin [[$block findInst $name] findITerm CLK]
  if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
    lappend kept_nets [$clock_pin getNet]
  }
}
set kept_nets [lsort -unique $kept_nets]
foreach net $kept_nets {
  $net setDoNotTouch 1
}
puts "clock nets kept as built: [llength $kept_nets], for $port_count port registers and [expr {[dict size $kept_cells] - $port_count}] synchronizer flops"

# REPAIR ON EXTRACTED WIRES
set rcx_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
widen_crossings
run_hook routed_repair
restore_crossings
foreach net $kept_nets {
  $net setDoNotTouch 0
}
set_thread_count $thread_count
check_placement -verbose
check_antennas -report_file $build_dir/antenna_routed.rpt

# The extraction below drops the router's patches, so the layout is written
# first.
check_names
write_db $build_dir/final.odb
write_def $build_dir/final.def

# TIMING ON EXTRACTED WIRES
# The rules hold one nominal model. As in sign-off, the slow corner takes 12%
# more wire capacitance and the fast corner 12% less, by the SPEF's unit.
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/final.spef
foreach {corner scale} {slow 1.12 fast 0.88} {
  scale_spef $build_dir/final.spef $build_dir/final_$corner.spef $scale
  read_spef -corner $corner $build_dir/final_$corner.spef
}
report_corners $build_dir/route_timing.rpt
