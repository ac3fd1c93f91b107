# PORTS AND ARCS
read_liberty $::env(LIBERTY)
set cell [lindex [get_lib_cells */*] 0]
puts "cell [get_full_name $cell]"
foreach pin [get_lib_pins -of_objects $cell] {
  puts "port [get_name $pin] [get_property $pin direction]"
}
set launch_clock [dict create]
# A clock tree arc has no start pin.
foreach arc_set [$cell timing_arc_sets] {
  set from -
  if {[$arc_set from] ne "NULL"} {
    set from [get_name [$arc_set from]]
  }
  set to [get_name [$arc_set to]]
  set role [$arc_set role]
  puts "arc $from $to $role"
  if {$role eq "Reg Clk to Q"} {
    dict set launch_clock $to $from
  }
}

# CLOCK TO OUTPUT
# The block is instantiated alone with propagated clocks, so that each output
# arrives after the model's own clock latency and clock-to-output delay.
read_verilog $::env(WRAPPER)
link_design check_top
lassign $::env(CLOCK_PERIODS) clk_period aclk_period
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name aclk -period $aclk_period [get_ports aclk]
set_propagated_clock [all_clocks]
foreach port [all_outputs] {
  set name [get_name $port]
  if {[dict exists $launch_clock $name]} {
    set_output_delay 0 -clock [dict get $launch_clock $name] $port
  }
}
# A path end lives only until the next search, so each is read at once.
foreach port [all_outputs] {
  set name [get_name $port]
  if {![dict exists $launch_clock $name]} continue
  set times {}
  foreach delay {max min} {
    set path_end [lindex [find_timing_paths -to $port -path_delay $delay] 0]
    if {$path_end eq ""} {
      lappend times none
    } else {
      lappend times [$path_end data_arrival_time]
    }
  }
  puts "arrival $name [dict get $launch_clock $name] [join $times]"
}
