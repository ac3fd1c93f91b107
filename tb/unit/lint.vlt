`verilator_config

// The kit's SRAM models are not ours to clean.
lint_off -file "*/sg13g2_sram/verilog/*"

// The clock gate cell model is a latch by design.
lint_off -rule LATCH -file "*tb/unit/cells/sg13g2_slgcp_1.v"

// The core reset clears most flops asynchronously. Flops whose outputs are
// sampled on aclk (register responses and interrupt sources) clear
// synchronously on the same net, on purpose.
lint_off -rule SYNCASYNCNET -file "*rtl/stowage_eq.sv" -match "*core_rst_n*"

// Scan inputs stay unconnected until the chains are stitched.
lint_off -rule UNUSEDSIGNAL -file "*rtl/stowage_eq.sv" -match "*scan_in*"
