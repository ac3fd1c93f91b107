set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# LIBRARIES

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# DESIGN

read_verilog $::env(NETLIST)
link_design $::env(TOP)

# CONSTRAINTS

read_sdc $::env(SDC)
check_setup -verbose
report_clock_properties

# Slack here means little, because reset and scan nets are not buffered until layout.
puts "checked [llength [all_clocks]] clocks on [llength [all_inputs]] inputs and [llength [all_outputs]] outputs"
