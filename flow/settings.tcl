# PATHS
set repo [file normalize [file join [file dirname [info script]] ..]]
set build_dir $repo/build/flow
if {[info exists ::env(FLOW_BUILD_DIR)]} {
  set build_dir [file normalize $::env(FLOW_BUILD_DIR)]
}
set design stowage_eq
set netlist $repo/build/synth/stowage_eq.v
if {[info exists ::env(FLOW_NETLIST)]} {
  set netlist [file normalize $::env(FLOW_NETLIST)]
}
set sdc_file $repo/constraints/func.sdc
set thread_count 4

# LIBRARIES
# The layout views are those that sign-off reads, from the OpenROAD flow's
# platform where it has them. The PDK's own technology LEF names the TopVia1
# generate rule viaTop1Array, and a DEF written with it fails to load there.
set pdk_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set tech_lef $platform_lef/sg13g2_tech.lef
set cell_lef $platform_lef/sg13g2_stdcell.lef
set sram_masters {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
proc sram_lef {master} {
  set lef $::platform_lef/$master.lef
  if {![file exists $lef]} {
    set lef $::pdk_ref/sg13g2_sram/lef/$master.lef
  }
  return $lef
}
# The P bank wrapper takes the 64x64 macro up to 13 taps, the 256x48 above.
set bank_masters {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
set capture_master RM_IHPSG13_1P_256x32_c2_bm_bist

# Sign-off times the standard cells with the platform's Liberty, a revision
# older than the PDK's, whose slow corner reads about 0.25 ns slower on the
# worst paths. The SRAMs keep the PDK's views, because the platform's 256x48
# view gives its output pins' capacitance limit in farads, which reads as 0.
set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set slow_libs [list $platform_lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach master $sram_masters {
  lappend slow_libs $pdk_ref/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# FLOORPLAN
set site CoreSite
set row_height 3.78
set site_width 0.48
set target_utilization 0.61
set utilization_tolerance 0.02
set aspect_ratio 1.5                       ;# bounding box width over height
set notch_fraction 0.4                     ;# notch width and height over the bounding box
set core_margin_x 10.08                    ;# die edge to core, 21 sites
set core_margin_y 11.34                    ;# three rows

# Release 1.5's outline, drawn by the rule of the first one from its own
# netlist at the target utilization (2,128,491 um2 of cells and SRAMs at the
# floorplan). Releases 1.0 to 1.3 keep 489 rows and 5,776 sites, and release
# 1.4 453 rows and 5,351 sites, in their commits.
set outline_rows 440                       ;# 1,663.20 um of core
set outline_sites 5198                     ;# 2,495.04 um of core

# MACROS
set macro_halo 20.0
# Least gap between the two macros of a pair, by master. A 64x64 pair has
# room for a wider channel in the lower band; a 256x48 column keeps 80 um.
set bank_channels {RM_IHPSG13_1P_64x64_c2_bm_bist 100.0 RM_IHPSG13_1P_256x48_c2_bm_bist 80.0 RM_IHPSG13_1P_256x32_c2_bm_bist 80.0}
set pair_gap 20.0                          ;# between the backs of neighbouring pairs

# PINS
set pin_pitch 4.0
set notch_pin_offset 40.0                  ;# first sample pin from the inner corner
set notch_pin_clearance 0.21               ;# Metal2, Metal3 spacing to the notch
set horizontal_pin_layer Metal3
set vertical_pin_layer Metal2
set signal_layers Metal2-Metal5

# POWER GRID
set rail_width 0.44
set strap_width 2.2
set strap_pitch 60.48
set strap_offset 15.12
set sram_stripe_width 2.0
set sram_stripe_pitch 10.0
set sram_stripe_offset 3.0

# SCAN
set max_chain_length 700
set synchronizer_pattern {*.u_sync.*}        ;# never the last flop of a chain
set clock_gate_pattern {sg13g2_*lgcp_*}      ;# nor one behind a clock gate

# AXI CROSSINGS
# aclk's tree is delayed at its pin until its registers' mean arrival meets
# clk's, and the flow repairs the crossings between the two with wider
# uncertainty than the SDC's 0.2 ns setup and 0.05 ns hold. That keeps the
# bounds on the aclk edge at the pins: a lead is bounded by aclk to clk
# hold and clk to aclk setup, a lag by clk to aclk hold and aclk to clk setup.
set aclk_delay_buffer sg13g2_buf_8
set aclk_delay_limit 24                    ;# buffers at most
set aclk_delay_tolerance 0.05              ;# ns, mean arrival of aclk below clk's
set crossing_setup_uncertainty 0.8         ;# ns, both directions
set crossing_lead_hold_uncertainty 0.35    ;# ns, aclk to clk
set crossing_lag_hold_uncertainty 0.7      ;# ns, clk to aclk

# PLACEMENT
set flop_pattern {^sg13g2_dfrbp(q?)_([12])$}
set fence_density 0.55
set spare_pattern {spare_*}                ;# spare cells, never removed
set spare_group {sg13g2_inv_2 4 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_mux2_1 2 sg13g2_sdfrbpq_1 2}
set spare_cells_per_group 1500             ;# placed cells for each spare group
set spare_tie_fanout 8                     ;# Liberty's fanout limit
set place_density 0.68
set tree_fanout 8                          ;# Liberty's fanout limit
# Reset and scan_en tree buffers, sized for their load: a leaf drives eight
# pins close by, an upper buffer eight leaves up to about 1 mm away.
set tree_buffer sg13g2_buf_8
set tree_leaf_buffer sg13g2_buf_2
set tree_long_net 100.0                    ;# um of pin span, above which a reset tree net gets buf_16
set tree_far_sink 60.0                     ;# um from its leaf, beyond which a reset pin gets a buffer
set reset_leaf_buffer sg13g2_buf_4
set tree_wide_net 300.0                    ;# um of pin span, above which a reset tree net gets triple spacing
# Weight file cells, and the lane registers that its read ports feed, of branch %d.
# Lane registers are indexed [lane][bit]; the place stage counts taps and lanes.
set weight_file_pattern {u_eq%d.u_weights.*}
set lane_register_patterns {{u_eq%d.u_fir.coef_*} {u_eq%d.u_lms.step_*}}
set weight_distance_limit 500.0           ;# Manhattan, weight flop to its lane registers

# STAGE DATABASES
proc read_libraries {} {
  foreach lef [concat $::tech_lef $::cell_lef] {
    read_lef $lef
  }
  foreach master $::sram_masters {
    read_lef [sram_lef $master]
  }
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

proc load_stage {stage} {
  read_libraries
  read_db $::build_dir/$stage.odb
  read_constraints
  set_thread_count $::thread_count
}

# The library allows 2.5 ns of slew, and a weak gate on a long wire then
# meets timing on nominal wires but not with the slow corner's 12% more
# capacitance (1.5 ns edges into an SRAM enable lost 0.37 ns so). Repair
# in the flow keeps every edge under layout_max_slew.
set layout_max_slew 1.0
proc read_constraints {} {
  read_sdc $::sdc_file
  set_max_transition $::layout_max_slew [current_design]
}

# Repair only: reports and views time the crossings with the SDC's uncertainty.
proc widen_crossings {} {
  set_clock_uncertainty -setup $::crossing_setup_uncertainty -from [get_clocks clk] -to [get_clocks aclk]
  set_clock_uncertainty -setup $::crossing_setup_uncertainty -from [get_clocks aclk] -to [get_clocks clk]
  set_clock_uncertainty -hold $::crossing_lead_hold_uncertainty -from [get_clocks aclk] -to [get_clocks clk]
  set_clock_uncertainty -hold $::crossing_lag_hold_uncertainty -from [get_clocks clk] -to [get_clocks aclk]
}

proc restore_crossings {} {
  foreach {from to} {clk aclk aclk clk} {
    unset_clock_uncertainty -setup -hold -from [get_clocks $from] -to [get_clocks $to]
  }
}

# A netlist may not give a net and an instance the same name.
proc check_names {} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    dict set nets [$net getName] 1
  }
  set clashes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $nets [$inst getName]]} {
      lappend clashes [$inst getName]
    }
  }
  if {[llength $clashes] > 0} {
    error "[llength $clashes] instances share a net's name: [lrange $clashes 0 9]"
  }
}

# Repair can leave a buffer whose loads all moved to another driver, and a
# chain of them behind it. Such repeaters and tie cells go with their nets.
set repeater_pattern {^sg13g2_(buf_\d+|inv_\d+|dlygate4sd\d_1|tiehi|tielo)$}
proc remove_unloaded {} {
  set block [ord::get_db_block]
  set removed 0
  while 1 {
    set found {}
    foreach inst [$block getInsts] {
      if {![regexp $::repeater_pattern [[$inst getMaster] getName]] || [string match $::spare_pattern [$inst getName]]} {
        continue
      }
      set loaded 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
          continue
        }
        if {[llength [$net getBTerms]] > 0} {
          set loaded 1
        }
        foreach other [$net getITerms] {
          if {[$other isInputSignal]} {
            set loaded 1
          }
        }
      }
      if {!$loaded} {
        lappend found $inst
      }
    }
    if {[llength $found] == 0} {
      break
    }
    foreach inst $found {
      set outputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend outputs [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      foreach net $outputs {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
  puts "unloaded repeaters removed: $removed"
}

proc save_stage {stage} {
  check_names
  file mkdir $::build_dir
  write_db $::build_dir/$stage.odb
  write_def $::build_dir/$stage.def
}

proc set_wire_parasitics {} {
  set_layer_rc -layer Metal1 -resistance 8.54576e-03 -capacitance 1e-10
  set_layer_rc -layer Metal2 -resistance 2.53519e-03 -capacitance 1.69121e-04
  set_layer_rc -layer Metal3 -resistance 1.54329e-03 -capacitance 1.82832e-04
  set_layer_rc -layer Metal4 -resistance 6.31424e-04 -capacitance 1.66454e-04
  set_layer_rc -layer Metal5 -resistance 6.84051e-04 -capacitance 8.57431e-05
  set_wire_rc -signal -resistance 2.07259e-03 -capacitance 1.73072e-04
  set_wire_rc -clock -resistance 2.48603e-03 -capacitance 1.44812e-04
}

# A copy of a nominal SPEF whose capacitance unit carries a corner's scale.
proc scale_spef {nominal scaled scale} {
  set in [open $nominal r]
  set out [open $scaled w]
  fconfigure $in -translation binary
  fconfigure $out -translation binary
  set unit_found 0
  while {!$unit_found && [gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT 1 PF} $line]} {
      set line "*C_UNIT $scale PF"
      set unit_found 1
    }
    puts $out $line
  }
  chan copy $in $out
  close $in
  close $out
  if {!$unit_found} {
    error "no *C_UNIT 1 PF line in $nominal"
  }
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# The floorplan keeps the L's corners as block properties: core_x0, core_y0,
# core_x1 and core_y1 bound the core, and notch_x, notch_y is its inner corner.
proc set_outline {values} {
  set block [ord::get_db_block]
  foreach name {core_x0 core_y0 core_x1 core_y1 notch_x notch_y} value $values {
    odb::dbDoubleProperty_create $block $name $value
  }
}

proc outline {name} {
  return [[odb::dbDoubleProperty_find [ord::get_db_block] $name] getValue]
}

# The channel between the two macros of each facing pair, in microns: the
# P pairs in lane order, then the capture pair.
proc macro_channel_boxes {} {
  set pairs {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {$master in $::bank_masters && [regexp {g_lane\[(\d+)\].*g_parity\[(\d+)\]} $name -> lane parity]} {
      dict set pairs $lane $parity [$inst getBBox]
    } elseif {$master eq $::capture_master && [regexp {g_buf\[(\d+)\]} $name -> index]} {
      dict set pairs capture $index [$inst getBBox]
    }
  }
  set boxes {}
  foreach key [lsort -dictionary [dict keys $pairs]] {
    set lower [dict get $pairs $key 0]
    set upper [dict get $pairs $key 1]
    lappend boxes [list [microns [$lower xMin]] [microns [$lower yMax]] [microns [$lower xMax]] [microns [$upper yMin]]]
  }
  return $boxes
}
