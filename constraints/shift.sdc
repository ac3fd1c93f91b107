# CLOCKS

create_clock -name clk -period 40.0 [get_ports clk]

# The tester runs aclk at the clk rate during shift, with rising edges aligned,
# so both clocks stay one synchronous family.
create_clock -name aclk -period 40.0 -waveform {0 20.0} [get_ports aclk]

set_clock_uncertainty -setup 0.2 [get_clocks {clk aclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk aclk}]

# OCV

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE

# Shift mode holds both test ports high, which opens every clock gate,
# releases the internal resets and selects the scan input of every flop.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# PORT ELECTRICALS

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]  ;# pF

# PORT BUDGETS

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus [at_mean_arrival aclk]

# the clk chains and data ports
set bus_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_in {}
set core_out {}
for {set chain 0} {$chain < $bus_chain} {incr chain} {
  lappend core_in "scan_in\[$chain\]"
  lappend core_out "scan_out\[$chain\]"
}
set core_in [get_ports [concat $core_in scan_en scan_mode smp_valid smp_pilot smp0_* smp1_* loss_strobe loss_branch]]
set core_out [get_ports [concat $core_out sym_*]]
set_input_delay {*}$core -max 10.0 $core_in
set_input_delay {*}$core -min 0.0 $core_in
set_output_delay {*}$core -max 10.0 $core_out
set_output_delay {*}$core -min 0.0 $core_out

# the aclk chain and the AXI ports
set bus_in [get_ports [list "scan_in\[$bus_chain\]" axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready]]
set bus_out [get_ports [list "scan_out\[$bus_chain\]" axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp* irq]]
set_input_delay {*}$bus -max 10.0 $bus_in
set_input_delay {*}$bus -min 0.0 $bus_in
set_output_delay {*}$bus -max 10.0 $bus_out
set_output_delay {*}$bus -min 0.0 $bus_out

# RESETS

# Functional core period of the speed grade, as in the functional constraints.
if {[info exists ::env(CORE_PERIOD_NS)]} {
  set core_period $::env(CORE_PERIOD_NS)
} elseif {![info exists core_period]} {
  set core_period 6.666
}

# rst_n and aresetn are asynchronous and go straight into two-stage
# synchronizers, which stay in place during shift. They keep the bounds of
# functional mode, and hold is cut because the pin changes at no particular edge.
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_max_delay [expr {$core_period / 2.0}] -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Same as rst_n, on the AXI side.
set_input_delay 0.0 -clock aclk [get_ports aresetn]
set_max_delay $core_period -ignore_clock_latency -from [get_ports aresetn]
set_false_path -hold -from [get_ports aresetn]
