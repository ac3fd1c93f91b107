# CLOCKS

# Core period of the speed grade: 6.666 ns (releases 1.2 and 1.4), 6.0 ns (release 1.3).
# CORE_PERIOD_NS in the environment, or core_period set beforehand, picks the
# grade; every other clock figure below follows from it.
if {[info exists ::env(CORE_PERIOD_NS)]} {
  set core_period $::env(CORE_PERIOD_NS)
} elseif {![info exists core_period]} {
  set core_period 6.666
}
set bus_period [expr {2.0 * $core_period}]

create_clock -name clk -period $core_period [get_ports clk]

# aclk is clk divided by two at the source, so its rising edges fall on every other clk edge.
# Both are timed as one synchronous family, and no clock groups are set.
create_clock -name aclk -period $bus_period -waveform [list 0 $core_period] [get_ports aclk]

set_clock_uncertainty -setup 0.2 [get_clocks {clk aclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk aclk}]

# OCV

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE

# Functional mode holds the test ports low, which keeps the test enable of
# every clock gate low and leaves the reset synchronizers in charge.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# PORT ELECTRICALS

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]  ;# pF

# PORT BUDGETS

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus [at_mean_arrival aclk]

# samples and branch loss
set_input_delay {*}$core -max 2.7 [get_ports {smp_valid smp_pilot smp0_* smp1_*}]
set_input_delay {*}$core -min 0.0 [get_ports {smp_valid smp_pilot smp0_* smp1_*}]
set_input_delay {*}$core -max 3.0 [get_ports {loss_strobe loss_branch}]
set_input_delay {*}$core -min 0.0 [get_ports {loss_strobe loss_branch}]

# symbols
set_output_delay {*}$core -max 3.3 [get_ports {sym_*}]
set_output_delay {*}$core -min 0.0 [get_ports {sym_*}]

# AXI4-Lite and interrupt
set axi_in [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set axi_out [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp* irq}]
set_input_delay {*}$bus -max 6.0 $axi_in
set_input_delay {*}$bus -min 0.0 $axi_in
set_output_delay {*}$bus -max 6.0 $axi_out
set_output_delay {*}$bus -min 0.0 $axi_out

# scan, the last chain on aclk and the others on clk
set bus_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $bus_chain} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in [get_ports [concat $core_scan_in scan_en scan_mode]]
set core_scan_out [get_ports $core_scan_out]
set_input_delay {*}$core -max 2.7 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 3.3 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$bus -max 2.7 [get_ports "scan_in\[$bus_chain\]"]
set_input_delay {*}$bus -min 0.0 [get_ports "scan_in\[$bus_chain\]"]
set_output_delay {*}$bus -max 3.3 [get_ports "scan_out\[$bus_chain\]"]
set_output_delay {*}$bus -min 0.0 [get_ports "scan_out\[$bus_chain\]"]

# RESETS

# rst_n and aresetn are asynchronous and go straight into two-stage
# synchronizers. The input delay of 0 only names the domain. The wire to the
# first stage is bounded to half a period of its own clock, and hold is cut
# because the pin changes at no particular edge.
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_max_delay [expr {$core_period / 2.0}] -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Same as rst_n, on the AXI side.
set_input_delay 0.0 -clock aclk [get_ports aresetn]
set_max_delay [expr {$bus_period / 2.0}] -ignore_clock_latency -from [get_ports aresetn]
set_false_path -hold -from [get_ports aresetn]
