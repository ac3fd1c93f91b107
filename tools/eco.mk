# ECO STAGES

# An ECO reads the routed folder ECO_BASE and writes ECO_DIR under the same
# file names, so that the GDS and netlist steps and sign-off (-D flow=...)
# take it as they take the flow's. The ECO netlist is proved against
# ECO_REFERENCE, by default the netlist of ECO_BASE. After a functional
# change the reference must be the netlist synthesized from the changed RTL.
ECO_BASE ?= $(FLOW_DIR)
ECO_DIR ?= build/eco
ECO_CHANGES ?=
ECO_REFERENCE ?= $(ECO_DIR)/base.v
ECO_EQUIV_DIR ?= $(ECO_DIR)/equiv

ECO_ENV = FLOW_BUILD_DIR=$(abspath $(ECO_BASE)) ECO_DIR=$(abspath $(ECO_DIR)) \
          ECO_CHANGES=$(if $(ECO_CHANGES),$(abspath $(ECO_CHANGES)))

.PHONY: eco-timing eco-function eco-gds eco-netlist eco-equiv eco-base-layers

eco-timing eco-function: eco-%:
	@mkdir -p $(ECO_DIR)
	$(ECO_ENV) $(LAYPNR) -exit flow/eco_$*.tcl > $(ECO_DIR)/eco.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/eco.log; exit 1; }
	@cut -c1-100 $(ECO_DIR)/eco_summary.txt
	@grep -h 'LPN-0001\] detailed_route' $(ECO_DIR)/eco.log
	@head -3 $(ECO_DIR)/route_timing.rpt

eco-gds:
	FLOW_BUILD_DIR=$(abspath $(ECO_DIR)) $(PYTHON_EXE) flow/gds.py > $(ECO_DIR)/gds.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/gds.log; exit 1; }

eco-base-layers:
	$(PYTHON_EXE) scripts/check_base_layers.py $(ECO_BASE)/final.gds $(ECO_DIR)/final.gds

# NETLISTS AND EQUIVALENCE
# The ECO netlist is proved register by register against the reference, with
# scan_out taken off both as in equiv-routed, because a synthesized reference
# ties it low.
eco-netlist:
	NETLIST_PATH=$(abspath $(ECO_DIR))/final.v FLOW_BUILD_DIR=$(abspath $(ECO_DIR)) $(LAYPNR) -exit flow/netlist.tcl \
	  > $(ECO_DIR)/netlist.log 2>&1 || { tail -20 $(ECO_DIR)/netlist.log; exit 1; }

$(ECO_DIR)/base.v:
	@mkdir -p $(ECO_DIR)
	NETLIST_PATH=$(abspath $@) FLOW_BUILD_DIR=$(abspath $(ECO_BASE)) $(LAYPNR) -exit flow/netlist.tcl \
	  > $(ECO_DIR)/base_netlist.log 2>&1 || { tail -20 $(ECO_DIR)/base_netlist.log; exit 1; }

eco-equiv: eco-netlist $(ECO_REFERENCE)
	rm -rf $(ECO_EQUIV_DIR)
	mkdir -p $(ECO_EQUIV_DIR)/in
	$(PYTHON) scripts/remove_outputs.py --top $(SYNTH_TOP) $(ECO_REFERENCE) $(ECO_EQUIV_DIR)/in/reference.v scan_out
	$(PYTHON) scripts/remove_outputs.py --top $(SYNTH_TOP) $(ECO_DIR)/final.v $(ECO_EQUIV_DIR)/in/eco.v scan_out
	{ cat tools/equiv_eco.yaml; echo "liberty_files: [$$(printf "'%s', " $(SLOW_LIBS) | sed 's/, $$//')]"; } > $(ECO_EQUIV_DIR)/job.yaml
	cd $$(realpath $(ECO_EQUIV_DIR)) && { eqcheck --config job.yaml > run.log 2>&1; status=$$?; grep -h 'Verdict' run.log; exit $$status; }
