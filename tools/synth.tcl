# top, output folder, SDC file or period in ns, sources
lassign $argv top out constraint
set sources [lrange $argv 3 end]
file mkdir $out

# LIBRARIES

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set stdcell $kit/sg13g2_stdcell
set sram $kit/sg13g2_sram

# The standard cells come first because the first library sets the units.
read_liberty $stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

read_lef -tech $stdcell/lef/sg13g2_tech.lef
read_lef $stdcell/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_lef $sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
read_lef $sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

# Pads, clock gates, latches, scan flops, tristate drivers and hold delays are
# left to the wrappers, the scan step and layout.
set_dont_use -quiet {
  sg13g2_IOPad*
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
  sg13g2_sdf*
  sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_dlygate*
  sg13g2_dfrbp_2
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

set threads 4
if {[info exists ::env(SYNTH_THREADS)]} {
  set threads $::env(SYNTH_THREADS)
}
set_thread_count $threads

# The area table's build keeps every module apart; the flow's netlist is flat.
if {[info exists ::env(SYNTH_KEEP_HIERARCHY)]} {
  set_keep_hierarchy -all
}

# DESIGN RULES

# Registers keep their names and polarity so that sign-off can pair them with
# the RTL, which costs a few percent of cells until the outline is frozen.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# READ

# A unit proof may set parameters and keep modules as black boxes, which the
# top's synthesis leaves unset.
set read_options {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
  foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend read_options -parameter $parameter
  }
}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    lappend read_options -blackbox $module
  }
}
read_rtl -top $top {*}$read_options {*}$sources
link_design $top

# CONSTRAINTS

if {[string is double -strict $constraint]} {
  set period $constraint
} else {
  set period ""
  read_sdc -read_dir /opt/signoff $constraint
}

# A late derate above 1 makes synthesis aim early, which leaves room for
# placement at the cost of area. Release 1.2 aimed 10% late; release 1.4
# aims at the period itself, which gave less area both synthesized and
# routed, and closed as well (run 37).
set late_derate 1.00
if {[info exists ::env(SYNTH_LATE_DERATE)]} {
  set late_derate $::env(SYNTH_LATE_DERATE)
}
set_timing_derate -late $late_derate -cell_delay

# SYNTHESIZE

set effort high
if {[info exists ::env(SYNTH_EFFORT)]} {
  set effort $::env(SYNTH_EFFORT)
}
if {$period ne ""} {
  synthesize -effort $effort -period $period -stages $out/$top.stages
} else {
  synthesize -effort $effort -stages $out/$top.stages
}

write_netlist $out/$top.v
write_register_record $out/$top.registers.tsv

# REPORTS

report_results > $out/$top.results.txt
report_cell_usage -flat > $out/$top.cells.txt
if {[info exists ::env(SYNTH_KEEP_HIERARCHY)]} {
  report_cell_usage > $out/$top.cells_hier.txt
}
report_estimate -path_count 4 > $out/$top.estimate.txt
report_checks -path_count 10 > $out/$top.paths.txt

# Cell counts for the size check, which sets buffers, delay cells and ties aside.
set total 0
set drivers 0
set registers 0
foreach cell [get_cells *] {
  if {[get_property $cell is_macro]} continue
  set master [get_property $cell ref_name]
  incr total
  if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] || [string match sg13g2_tie* $master]} {
    incr drivers
  }
  if {[string match sg13g2_*df* $master]} {
    incr registers
  }
}
set counts [open $out/$top.counts.txt w]
puts $counts "top $top"
puts $counts "cells $total"
puts $counts "logic_cells [expr {$total - $drivers}]"
puts $counts "registers $registers"
puts $counts "worst_slack_ns [worst_slack -max]"
close $counts
