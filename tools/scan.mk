# SCAN SHIFT SIMULATION

# The four-state simulator runs the routed netlist, clock trees and repair
# buffers included, on the kit's cell and SRAM models, with specify blocks off.
SCAN_NETLIST ?= $(ROUTED_NETLIST)
SCAN_SIM_DIR ?= build/scan/sim
SCAN_LOG ?= $(SCAN_SIM_DIR)/shift.log
SCAN_CYCLES ?= 800
CELL_MODELS := $(KIT_CELLS)/sg13g2_stdcell/verilog

.PHONY: scan-sim

$(FLOW_DIR)/scan.v: $(FLOW_DIR)/scan.odb ;

scan-sim: $(SCAN_NETLIST)
	@mkdir -p $(SCAN_SIM_DIR)
	@printf '%s\n' $(CELL_MODELS)/sg13g2_stdcell.v $(CELL_MODELS)/sg13g2_udp.v \
	  $(SRAM_MODELS)/RM_IHPSG13_1P_64x64_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_256x48_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SCAN_NETLIST) tb/scan_shift_tb.sv > $(SCAN_SIM_DIR)/files.f
	rm -f $(SCAN_LOG)
	poppy sim -f $(SCAN_SIM_DIR)/files.f -DFUNCTIONAL -nospecify --top scan_shift_tb --threads 4 \
	  +cycles=$(SCAN_CYCLES) +log=$(abspath $(SCAN_LOG)) > $(SCAN_SIM_DIR)/sim.log 2>&1 \
	  || { tail -20 $(SCAN_SIM_DIR)/sim.log; exit 1; }
	@grep -h 'SHIFT DONE' $(SCAN_SIM_DIR)/sim.log
