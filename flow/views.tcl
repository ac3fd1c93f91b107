source [file join [file dirname [info script]] settings.tcl]

set views_dir [file normalize $::env(VIEWS_DIR)]
set work_dir [file normalize $::env(VIEWS_WORK_DIR)]
file mkdir $views_dir $work_dir
set_thread_count $thread_count

foreach lef [concat $tech_lef $cell_lef] {
  read_lef $lef
}
foreach master $sram_masters {
  read_lef [sram_lef $master]
}

# ABSTRACT AND NETLIST
# Written without Liberty. The outline of the abstract is mended afterwards,
# because the notch comes out blocked on every layer.
if {$::env(VIEWS_STEP) eq "abstract"} {
  read_db $build_dir/final.odb
  write_abstract_lef $work_dir/abstract.lef

  # Filler and decap cells have supply pins only. The antenna diodes stay,
  # since they load signal nets and must match the layout.
  set physical_only {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] eq "CORE_SPACER"} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $views_dir/$design.v
  exit
}

# EXTRACTION
# Run in OpenROAD on the routed DEF, because the router's own extraction moved
# port slacks by up to 55 ps against sign-off's OpenRCX at the slow corner.
if {$::env(VIEWS_STEP) eq "extract"} {
  read_def $build_dir/final.def
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
  write_spef $work_dir/extracted.spef
  exit
}

# CORNER
# One corner a session, because with two loaded the fast model took the slow
# corner's minimum periods. The SRAMs' fast view is characterized at -55 C.
set corner $::env(VIEWS_CORNER)
set corner_views {
  slow_1p08V_125C {slow_1p08V_125C slow_1p08V_125C 1.12}
  typ_1p20V_25C {typ_1p20V_25C typ_1p20V_25C 1.0}
  fast_1p32V_m40C {fast_1p32V_m40C fast_1p32V_m55C 0.88}
}
lassign [dict get $corner_views $corner] cell_corner sram_corner capacitance_scale
read_liberty $platform_lib/sg13g2_stdcell_$cell_corner.lib
foreach master $sram_masters {
  read_liberty $pdk_ref/sg13g2_sram/lib/${master}_$sram_corner.lib
}
read_db $build_dir/final.odb

# MODE CONSTRAINTS
# Each mode's SDC as the integrator reads it, with its port budgets resolved
# on the corner's SPEF. It is read whole, driving cells included, so that the
# reference pins are chosen on the clock arrivals that sign-off sees.
set ::clock_tree_built 1
if {$::env(VIEWS_STEP) eq "sdc"} {
  set mode $::env(VIEWS_MODE)
  read_spef $views_dir/${design}_$corner.spef
  read_sdc $repo/constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  check_setup -verbose
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  write_sdc $views_dir/${design}_$mode.sdc
  exit
}

# PARASITICS
# The extraction rules hold one nominal model. As in sign-off, the slow
# corner takes 12% more capacitance and the fast corner 12% less, the spread
# of the kit's other rule sets, by the SPEF's capacitance unit.
scale_spef $work_dir/extracted.spef $views_dir/${design}_$corner.spef $capacitance_scale
read_spef $views_dir/${design}_$corner.spef

# CONSTRAINTS
# The views take the func mode without its input drivers, which the timing
# model would count into every arc and which the integrator sets at the top.
# No command removes a driving cell once set, so func.sdc is read from a copy
# that leaves out its set_driving_cell commands.
set func [open $sdc_file r]
set func_text [read $func]
close $func
set kept ""
set drivers 0
set command ""
foreach line [split $func_text \n] {
  append command $line \n
  if {![info complete $command]} continue
  if {[regexp {^\s*set_driving_cell\s} $command]} {
    incr drivers
  } else {
    append kept $command
  }
  set command ""
}
if {!$drivers} {
  error "$sdc_file has no set_driving_cell command to leave out"
}
set copy [open $work_dir/$corner.views_in.sdc w]
puts -nonewline $copy $kept
close $copy
read_sdc $work_dir/$corner.views_in.sdc
set_propagated_clock [all_clocks]
check_setup -verbose
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_parasitic_annotation

# TIMING VIEW
write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib
write_sdc $work_dir/$corner.views.sdc
