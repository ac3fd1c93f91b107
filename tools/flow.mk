LAYPNR ?= laypnr
FLOW_DIR ?= build/flow
FLOW_NETLIST ?= build/synth/stowage_eq.v

FLOW_STAGES := floorplan macros pins pdn place scan

DIGEST_floorplan = flow/floorplan.tcl flow/settings.tcl
DIGEST_macros = flow/macros.tcl flow/settings.tcl
DIGEST_pins = flow/pins.tcl flow/settings.tcl
DIGEST_pdn = flow/pdn.tcl flow/settings.tcl
DIGEST_place = flow/place.tcl flow/settings.tcl constraints/func.sdc
DIGEST_scan = flow/scan.tcl flow/settings.tcl
DIGEST_cts = flow/cts.tcl flow/stages.tcl flow/settings.tcl constraints/func.sdc tools/hooks/clock_tree.tcl
DIGEST_route = flow/route.tcl flow/stages.tcl flow/settings.tcl constraints/func.sdc tools/hooks/routed_repair.tcl
DIGEST_gds = flow/gds.py
FLOW_PLACED_DEF := $(FLOW_DIR)/place.def

$(FLOW_DIR)/floorplan.odb: $(DIGEST_DIR)/floorplan.sha256 $(FLOW_NETLIST)
$(FLOW_DIR)/macros.odb: $(DIGEST_DIR)/macros.sha256 $(FLOW_DIR)/floorplan.odb
$(FLOW_DIR)/pins.odb: $(DIGEST_DIR)/pins.sha256 $(FLOW_DIR)/macros.odb
$(FLOW_DIR)/pdn.odb: $(DIGEST_DIR)/pdn.sha256 $(FLOW_DIR)/pins.odb
$(FLOW_DIR)/place.odb: $(DIGEST_DIR)/place.sha256 $(FLOW_DIR)/pdn.odb
$(FLOW_DIR)/scan.odb: $(DIGEST_DIR)/scan.sha256 $(FLOW_DIR)/place.odb

# Each stage reads the previous stage's database and writes its own .odb and .def.
$(FLOW_STAGES:%=$(FLOW_DIR)/%.odb): $(FLOW_DIR)/%.odb:
	@mkdir -p $(FLOW_DIR)
	FLOW_NETLIST=$(abspath $(FLOW_NETLIST)) FLOW_BUILD_DIR=$(abspath $(FLOW_DIR)) $(LAYPNR) -exit flow/$*.tcl > $(FLOW_DIR)/$*.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/$*.log; exit 1; }

$(FLOW_STAGES:%=$(FLOW_DIR)/%.def): $(FLOW_DIR)/%.def: $(FLOW_DIR)/%.odb ;

.PHONY: $(FLOW_STAGES)
$(FLOW_STAGES): %: $(FLOW_DIR)/%.odb

# CLOCK TREE, ROUTING, GDS

FLOW_HOOKS ?= tools/hooks
PYTHON_EXE ?= python3

$(FLOW_DIR)/cts.odb: $(DIGEST_DIR)/cts.sha256 $(FLOW_DIR)/scan.odb
	FLOW_HOOKS=$(abspath $(FLOW_HOOKS)) FLOW_BUILD_DIR=$(abspath $(FLOW_DIR)) $(LAYPNR) -exit flow/cts.tcl > $(FLOW_DIR)/cts.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/cts.log; exit 1; }

$(FLOW_DIR)/final.odb: $(DIGEST_DIR)/route.sha256 $(FLOW_DIR)/cts.odb
	FLOW_HOOKS=$(abspath $(FLOW_HOOKS)) FLOW_BUILD_DIR=$(abspath $(FLOW_DIR)) $(LAYPNR) -exit flow/route.tcl > $(FLOW_DIR)/route.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/route.log; exit 1; }
	@grep -h 'worst slack\|tns max\|Number of violations' $(FLOW_DIR)/route.log | tail -4

$(FLOW_DIR)/final.def: $(FLOW_DIR)/final.odb ;

$(FLOW_DIR)/final.gds: $(DIGEST_DIR)/gds.sha256 $(FLOW_DIR)/final.odb
	FLOW_BUILD_DIR=$(abspath $(FLOW_DIR)) $(PYTHON_EXE) flow/gds.py > $(FLOW_DIR)/gds.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/gds.log; exit 1; }

.PHONY: cts route gds
cts: $(FLOW_DIR)/cts.odb
route: $(FLOW_DIR)/final.odb
gds: $(FLOW_DIR)/final.gds
