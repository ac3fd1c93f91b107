source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stages.tcl]

load_corners scan
set block [ord::get_db_block]
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use $dont_use

# CLOCK TREE
# Leaves drive eight sinks at most, the library's fanout limit.
if {![run_hook clock_tree]} {
  clock_tree_synthesis -sink_clustering_size 8 -distance_between_buffers 100
}
report_clock_latency -digits 3

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean register arrival once the tree exists.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ACLK DELAY
# aclk's 164 sinks sit about 1.5 ns ahead of clk's, so the hold cells on the
# requests into u_csr lengthened their setup paths too and narrowed the
# bounds on the aclk edge. Buffers at the aclk pin delay the whole tree
# until its registers' mean arrival at the slow corner meets clk's.
proc mean_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}
set aclk_bterm [$block findBTerm aclk]
lassign [$aclk_bterm getFirstPinLocation] found pin_x pin_y
set aclk_location [list [expr {$pin_x / 1000.0 + 10.0}] [expr {$pin_y / 1000.0}]]
set aclk_buffers 0
while {[mean_arrival clk] - [mean_arrival aclk] > $aclk_delay_tolerance} {
  if {$aclk_buffers == $aclk_delay_limit} {
    error "aclk still [expr {[mean_arrival clk] - [mean_arrival aclk]}] ns early after $aclk_buffers buffers"
  }
  set buffer [insert_buffer -buffer_cell $aclk_delay_buffer -net [[$aclk_bterm getNet] getName] \
                -location $aclk_location -buffer_name aclk_delay_$aclk_buffers -net_name aclk_delay_${aclk_buffers}_net]
  [$block findInst [get_full_name $buffer]] setDoNotTouch 1
  incr aclk_buffers
  estimate_parasitics -placement
}
puts [format "aclk delay: %d buffers, mean arrival clk %.3f ns, aclk %.3f ns" \
        $aclk_buffers [mean_arrival clk] [mean_arrival aclk]]

# BUFFERS OF LONG INPUT NETS
# The scan stage buffers the long nets from the scan inputs to their chains
# and puts the first buffer anywhere along the way. The block's timing model
# lumps the net ahead of an input's first cell into the pin's capacitance,
# which read 44 ps pessimistic against sign-off (run 25), so such a buffer
# moves beside its pin, and the repair below buffers the wire behind it.
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] != 1} {
    continue
  }
  set inst [[lindex $loads 0] getInst]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  lassign [$inst getLocation] old_x old_y
  if {abs($old_x - $x) + abs($old_y - $y) > [dbu 20.0]} {
    puts "moved [$inst getName] beside [$bterm getName] from [microns $old_x], [microns $old_y] um"
    $inst setLocation $x $y
  }
}

# PORT BUFFERS
# Sign-off wants a buffer between every switching port and its logic, and the
# placed database has none. The buffers are marked dont_touch, because setup
# repair otherwise takes some out again (rst_n lost its own).
buffer_ports
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
}

# REPAIR
# The functional constraints hold scan_en at 0, and a net under case analysis
# keeps its 19,000 loads on one driver. The case is lifted for the design
# repair alone, so that scan_en gets a buffer tree.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
widen_crossings
repair_timing -setup
repair_timing -hold -hold_margin 0.1
restore_crossings
remove_unloaded

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

# TIMING
estimate_parasitics -placement
report_corners $build_dir/cts_timing.rpt
report_clock_skew -digits 3

save_stage cts
