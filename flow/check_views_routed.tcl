source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# SIGN-OFF'S PARASITICS ON THE ROUTED DESIGN
# Sign-off's table names each endpoint's worst path only, so an input whose
# own worst path ends where another path is worse is missing from it. This
# session times every port on sign-off's SPEF instead.
set corner $::env(VIEWS_CORNER)
set sram_corner [string map {m40C m55C} $corner]
foreach lef [concat $tech_lef $cell_lef] {
  read_lef $lef
}
foreach master $sram_masters {
  read_lef [sram_lef $master]
}
read_liberty $platform_lib/sg13g2_stdcell_$corner.lib
foreach master $sram_masters {
  read_liberty $pdk_ref/sg13g2_sram/lib/${master}_$sram_corner.lib
}
read_db $build_dir/final.odb
read_spef $::env(SIGNOFF_SPEF)
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
report_parasitic_annotation

# WORST SLACK AT EACH PORT
set out [open $::env(PORTS_OUT) w]
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  set way [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  foreach delay {max min} {
    set path_end [lindex [find_timing_paths $way $port -path_delay $delay] 0]
    if {$path_end ne "" && [$path_end slack] < 1e29} {
      puts $out "slack $name $delay [format %.6f [expr {[$path_end slack] * 1e9}]]"
    }
  }
}
close $out
