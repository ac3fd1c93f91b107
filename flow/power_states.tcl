source [file join [file dirname [info script]] settings.tcl]

set power_dir [file normalize $::env(POWER_DIR)]
set netlist $build_dir/final.v
if {[info exists ::env(POWER_NETLIST)]} {
  set netlist [file normalize $::env(POWER_NETLIST)]
}

# TYPICAL CORNER
foreach lef [concat $tech_lef $cell_lef] {
  read_lef $lef
}
foreach master $sram_masters {
  read_lef [sram_lef $master]
}
read_liberty $platform_lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master $sram_masters {
  read_liberty $pdk_ref/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}
read_verilog $netlist
link_design $design
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef
set_thread_count $thread_count

# STATES
# A dump names driver pins and ports. Pins that it does not name take the
# activity that the timer propagates, gated clocks included, which reads
# arithmetic logic far above its simulated switching.
source $power_dir/windows.tcl
foreach {state begin end} $power_windows {
  puts "STATE $state $begin $end"
  read_vcd -scope stowage_eq_tb/dut $power_dir/$state.vcd
  report_activity_annotation
  report_power -digits 4 > $power_dir/$state.power.rpt
  set table [open $power_dir/$state.instances.tsv w]
  puts $table "instance\tcell\tinternal\tswitching\tleakage\ttotal"
  foreach inst [get_cells *] {
    set name [string map {\\ {}} [get_full_name $inst]]
    set cell [get_property $inst ref_name]
    puts $table [join [list $name $cell {*}[sta::instance_power $inst [sta::cmd_corner]]] \t]
  }
  close $table
}
