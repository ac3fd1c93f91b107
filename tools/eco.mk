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

.PHONY: eco-timing eco-function eco-gds eco-netlist eco-equiv eco-paths

eco-timing eco-function: eco-%:
	@mkdir -p $(ECO_DIR)
	$(ECO_ENV) $(LAYPNR) -exit flow/eco_$*.tcl > $(ECO_DIR)/eco.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/eco.log; exit 1; }
	@cut -c1-100 $(ECO_DIR)/eco_summary.txt
	@grep -h 'LPN-0001\] detailed_route' $(ECO_DIR)/eco.log
	@head -3 $(ECO_DIR)/route_timing.rpt

eco-gds: $(ECO_DIR)/final.gds

eco-netlist: $(ECO_DIR)/final.v

# RELEASED ECO
# With ECO_KIND set, the ECO folder is a stage like the flow's: it is redone
# when the change list, the ECO scripts or the base layout change.
ifdef ECO_KIND
DIGEST_eco = flow/eco.tcl flow/eco_$(ECO_KIND).tcl flow/settings.tcl flow/stages.tcl $(ECO_CHANGES)

$(ECO_DIR)/final.odb: $(DIGEST_DIR)/eco.sha256 $(ECO_BASE)/final.odb
	@mkdir -p $(ECO_DIR)
	$(ECO_ENV) $(LAYPNR) -exit flow/eco_$(ECO_KIND).tcl > $(ECO_DIR)/eco.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/eco.log; exit 1; }
	@cut -c1-100 $(ECO_DIR)/eco_summary.txt
	@head -3 $(ECO_DIR)/route_timing.rpt

$(ECO_DIR)/final.def $(ECO_DIR)/final.spef: $(ECO_DIR)/final.odb ;
endif

# CHANGED PATHS
# Setup at the slow corner and hold at the fast corner of every endpoint
# behind a rerouted net, in the ECO layout and in its base.
DIGEST_eco_paths = flow/eco_paths.tcl flow/settings.tcl flow/stages.tcl constraints/func.sdc

$(ECO_DIR)/paths.txt: $(DIGEST_DIR)/eco_paths.sha256 $(ECO_DIR)/final.odb
	FLOW_BUILD_DIR=$(abspath $(ECO_DIR)) ECO_PATHS_OUT=$(abspath $(ECO_DIR))/paths_eco.txt \
	  ECO_PATHS_NETS="$$(sed -n 's/^nets_rerouted [0-9]* //p' $(ECO_DIR)/eco_summary.txt | tr -d '{}\\' | tr ' ' '\n' | grep -v '^spare_' | tr '\n' ' ')" \
	  $(LAYPNR) -exit flow/eco_paths.tcl > $(ECO_DIR)/paths_eco.log 2>&1 || { tail -20 $(ECO_DIR)/paths_eco.log; exit 1; }
	cut -d' ' -f1 $(ECO_DIR)/paths_eco.txt > $(ECO_DIR)/paths_endpoints.txt
	FLOW_BUILD_DIR=$(abspath $(ECO_BASE)) ECO_PATHS_OUT=$(abspath $(ECO_DIR))/paths_base.txt \
	  ECO_PATHS_ENDPOINTS=$(abspath $(ECO_DIR))/paths_endpoints.txt \
	  $(LAYPNR) -exit flow/eco_paths.tcl > $(ECO_DIR)/paths_base.log 2>&1 || { tail -20 $(ECO_DIR)/paths_base.log; exit 1; }
	join <(sort $(ECO_DIR)/paths_base.txt) <(sort $(ECO_DIR)/paths_eco.txt) | sort -k4 -g > $@
	@echo "endpoint, base setup, base hold, ECO setup, ECO hold (ns): $$(wc -l < $@) endpoints"
	@head -5 $@

eco-paths: $(ECO_DIR)/paths.txt

# NETLISTS AND EQUIVALENCE
# The ECO netlist is proved register by register against the reference, with
# scan_out taken off both as in equiv-routed, because a synthesized reference
# ties it low.
$(ECO_DIR)/base.v:
	@mkdir -p $(ECO_DIR)
	NETLIST_PATH=$(abspath $@) FLOW_BUILD_DIR=$(abspath $(ECO_BASE)) $(LAYPNR) -exit flow/netlist.tcl \
	  > $(ECO_DIR)/base_netlist.log 2>&1 || { tail -20 $(ECO_DIR)/base_netlist.log; exit 1; }

eco-equiv: $(ECO_DIR)/final.v $(ECO_REFERENCE)
	rm -rf $(ECO_EQUIV_DIR)
	mkdir -p $(ECO_EQUIV_DIR)/in
	$(PYTHON) scripts/remove_outputs.py --top $(SYNTH_TOP) $(ECO_REFERENCE) $(ECO_EQUIV_DIR)/in/reference.v scan_out
	$(PYTHON) scripts/remove_outputs.py --top $(SYNTH_TOP) $(ECO_DIR)/final.v $(ECO_EQUIV_DIR)/in/eco.v scan_out
	{ cat tools/equiv_eco.yaml; echo "liberty_files: [$$(printf "'%s', " $(SLOW_LIBS) | sed 's/, $$//')]"; } > $(ECO_EQUIV_DIR)/job.yaml
	cd $$(realpath $(ECO_EQUIV_DIR)) && { eqcheck --config job.yaml > run.log 2>&1; status=$$?; grep -h 'Verdict' run.log; exit $$status; }
