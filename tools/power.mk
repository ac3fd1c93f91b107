# POWER BY OPERATING STATE

# The testbench's workload run is simulated on the RTL, which marks the
# tracking and retrain windows by the crossfade unit's state, and again on the
# routed netlist. POWER_ACTIVITY chooses the dump that the router's timer
# reads at the typical corner: routed gives every net its simulated activity,
# rtl only the registers, with the rest propagated by the timer.
POWER_DIR ?= build/power_states
POWER_CASE ?= workload
POWER_ACTIVITY ?= routed
POWER_NETLIST ?= $(FINAL_DIR)/final.v
POWER_REFERENCE ?=

POWER_SIM_DIR := $(POWER_DIR)/sim
POWER_RUN_DIR := $(POWER_DIR)/$(POWER_ACTIVITY)
POWER_SIM = poppy sim -f $(POWER_SIM_DIR)/$(1).f -DFUNCTIONAL --threads 4 +test=$(POWER_CASE) +period_ns=$(CORE_PERIOD_NS)

DIGEST_power_sim = design.json tb/stowage_eq_tb.sv tests/cases/$(POWER_CASE)/stim.hex $(RTL_FILES)
DIGEST_power_states = flow/power_states.tcl flow/settings.tcl constraints/func.sdc scripts/power_activity.py

# The layout's files are read, never made here, so that these targets cannot
# start a flow run. The SPEF stands for the routed layout.

# RTL RUN AND WINDOWS
$(POWER_SIM_DIR)/rtl.vcd: $(DIGEST_DIR)/power_sim.sha256
	@mkdir -p $(POWER_SIM_DIR)
	@python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))" > $(POWER_SIM_DIR)/rtl.f
	@printf '%s\n' $(SRAM_MODELS)/RM_IHPSG13_1P_64x64_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_256x48_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v tb/unit/cells/sg13g2_slgcp_1.v tb/stowage_eq_tb.sv >> $(POWER_SIM_DIR)/rtl.f
	$(call POWER_SIM,rtl) --top stowage_eq_tb -vcd $@ +vcd_arrays > $(POWER_SIM_DIR)/rtl.log 2>&1 \
	  && tail -n 3 $(POWER_SIM_DIR)/rtl.log | grep -q '^BENCH PASS' \
	  || { rm -f $@; tail -20 $(POWER_SIM_DIR)/rtl.log; exit 1; }

$(POWER_DIR)/rtl/windows.tcl: $(POWER_SIM_DIR)/rtl.vcd scripts/power_activity.py $(FINAL_DIR)/final.spef
	$(PYTHON) scripts/power_activity.py $< --netlist $(POWER_NETLIST) --out $(POWER_DIR)/rtl \
	  > $(POWER_DIR)/rtl.activity.log 2>&1 || { cat $(POWER_DIR)/rtl.activity.log; exit 1; }

# ROUTED NETLIST RUN
# Only the top level is dumped, which holds every net of the flat netlist,
# and the cell models' own signals stay out. Registers without a reset start
# at 0, because an unknown would spread through the datapath and count as
# switching. The run only gives activity: the testbench's verdict is not
# required, since the netlist's function is proved elsewhere, but the run must
# reach the end of the test.
$(POWER_SIM_DIR)/routed.vcd: $(DIGEST_DIR)/power_sim.sha256 $(FINAL_DIR)/final.spef
	@mkdir -p $(POWER_SIM_DIR)
	@printf '%s\n' 'module power_dump;' '  stowage_eq_tb bench ();' '  initial begin' \
	  '    $$dumpfile("$(abspath $@)");' '    $$dumpvars(1, bench.dut);' '  end' 'endmodule' > $(POWER_SIM_DIR)/power_dump.sv
	@printf '%s\n' $(CELL_MODELS)/sg13g2_stdcell.v $(CELL_MODELS)/sg13g2_udp.v \
	  $(SRAM_MODELS)/RM_IHPSG13_1P_64x64_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_256x48_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(abspath $(POWER_NETLIST)) tb/stowage_eq_tb.sv \
	  $(POWER_SIM_DIR)/power_dump.sv > $(POWER_SIM_DIR)/routed.f
	-$(call POWER_SIM,routed) -nospecify -initreg 0 --top power_dump > $(POWER_SIM_DIR)/routed.log 2>&1
	@grep '^test $(POWER_CASE): .* cycles, .* checked' $(POWER_SIM_DIR)/routed.log \
	  || { rm -f $@; tail -20 $(POWER_SIM_DIR)/routed.log; echo "the routed run did not reach the end of the test"; exit 1; }

$(POWER_DIR)/routed/windows.tcl: $(POWER_SIM_DIR)/routed.vcd $(POWER_DIR)/rtl/windows.tcl scripts/power_activity.py
	$(PYTHON) scripts/power_activity.py $< --netlist $(POWER_NETLIST) --scope power_dump.bench.dut \
	  --windows-from $(POWER_DIR)/rtl/windows.tcl --out $(POWER_DIR)/routed \
	  > $(POWER_DIR)/routed.activity.log 2>&1 || { cat $(POWER_DIR)/routed.activity.log; exit 1; }

# POWER OF EACH WINDOW
$(POWER_RUN_DIR)/power_states.log: $(DIGEST_DIR)/power_states.sha256 $(POWER_RUN_DIR)/windows.tcl
	POWER_DIR=$(abspath $(POWER_RUN_DIR)) POWER_NETLIST=$(abspath $(POWER_NETLIST)) FLOW_BUILD_DIR=$(abspath $(FINAL_DIR)) \
	  $(LAYPNR) -exit flow/power_states.tcl > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	mv $@.new $@

.PHONY: power-states
power-states: $(POWER_RUN_DIR)/power_states.log
	@cat $(POWER_DIR)/$(POWER_ACTIVITY).activity.log
	$(PYTHON_EXE) scripts/power_by_unit.py --def $(FINAL_DIR)/final.def $(if $(POWER_REFERENCE),--reference $(POWER_REFERENCE)) \
	  $(POWER_RUN_DIR)
