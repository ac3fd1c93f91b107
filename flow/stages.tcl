# TWO CORNERS
# Setup is repaired and reported at the slow corner, hold at the fast one.
# Both corners must be named before the first Liberty file is read, so the
# stages from the clock tree on load their libraries here and not through
# read_libraries.
set fast_libs [list $platform_lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $sram_masters {
  lappend fast_libs $pdk_ref/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}

proc load_corners {stage} {
  define_corners slow fast
  foreach lef [concat $::tech_lef $::cell_lef] {
    read_lef $lef
  }
  foreach master $::sram_masters {
    read_lef [sram_lef $master]
  }
  foreach lib $::slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $::fast_libs {
    read_liberty -corner fast $lib
  }
  read_db $::build_dir/$stage.odb
  read_constraints
  set_thread_count $::thread_count
}

# A stage may hand one step to a hook of the same name in FLOW_HOOKS, and
# runs its own commands when there is none.
proc run_hook {name} {
  if {![info exists ::env(FLOW_HOOKS)]} {
    return 0
  }
  set hook [file join $::env(FLOW_HOOKS) $name.tcl]
  if {![file exists $hook]} {
    return 0
  }
  puts "hook $hook"
  uplevel #0 [list source $hook]
  return 1
}

proc report_corners {report} {
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_worst_slack -max -digits 3 > $report
  report_tns -max -digits 3 >> $report
  report_worst_slack -min -digits 3 >> $report
  foreach {corner delay} {slow max fast min slow min} {
    puts "$corner corner, $delay paths"
    report_checks -path_delay $delay -corner $corner -format slack_only -digits 3
    report_checks -path_delay $delay -corner $corner -format slack_only -digits 3 >> $report
  }
  report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
  report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
  report_clock_latency -digits 3 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_design_area >> $report
}
