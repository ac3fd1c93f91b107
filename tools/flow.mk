LAYPNR ?= laypnr
FLOW_DIR ?= build/flow
FINAL_DIR ?= $(FLOW_DIR)
FLOW_NETLIST ?= build/synth/stowage_eq.v

FLOW_STAGES := floorplan macros pins pdn place scan

DIGEST_floorplan = flow/floorplan.tcl flow/settings.tcl
DIGEST_macros = flow/macros.tcl flow/settings.tcl
DIGEST_pins = flow/pins.tcl flow/settings.tcl
DIGEST_pdn = flow/pdn.tcl flow/settings.tcl
DIGEST_place = flow/place.tcl flow/spares.tcl flow/settings.tcl constraints/func.sdc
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

# CLOCK TREES
# Sinks, buffers, gates, insertion delay and spread of each clock, and the
# slack at every gate enable, after the tree and on the routed layout.
DIGEST_clock_report = flow/clock_report.tcl flow/settings.tcl flow/stages.tcl constraints/func.sdc

$(FLOW_DIR)/clock_cts.txt $(FLOW_DIR)/clock_final.txt: $(FLOW_DIR)/clock_%.txt: $(DIGEST_DIR)/clock_report.sha256 $(FLOW_DIR)/%.odb
	CLOCK_STAGE=$* CLOCK_REPORT=$(abspath $@) FLOW_BUILD_DIR=$(abspath $(FLOW_DIR)) $(LAYPNR) -exit flow/clock_report.tcl \
	  > $(FLOW_DIR)/clock_$*.log 2>&1 || { tail -20 $(FLOW_DIR)/clock_$*.log; exit 1; }
	@head -12 $@

.PHONY: clock-report
clock-report: $(FLOW_DIR)/clock_cts.txt $(FLOW_DIR)/clock_final.txt

# The GDS of the flow's layout and of an ECO's.
%/final.gds: $(DIGEST_DIR)/gds.sha256 %/final.odb
	FLOW_BUILD_DIR=$(abspath $*) $(PYTHON_EXE) flow/gds.py > $*/gds.log 2>&1 \
	  || { tail -20 $*/gds.log; exit 1; }

.PHONY: cts route gds
cts: $(FLOW_DIR)/cts.odb
route: $(FLOW_DIR)/final.odb
gds: $(FLOW_DIR)/final.gds

# GCELL USAGE AFTER GLOBAL ROUTING

DIGEST_gcells = flow/congestion.tcl flow/settings.tcl

$(FLOW_DIR)/groute_gcells.txt: $(DIGEST_DIR)/gcells.sha256 $(FLOW_DIR)/final.odb
	FLOW_BUILD_DIR=$(abspath $(FLOW_DIR)) $(LAYPNR) -exit flow/congestion.tcl > $(FLOW_DIR)/groute_gcells.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/groute_gcells.log; exit 1; }

# ROUTED NETLIST AND ITS EQUIVALENCE

DIGEST_netlist = flow/netlist.tcl flow/settings.tcl
ROUTED_NETLIST ?= $(FINAL_DIR)/final.v
EQUIV_ROUTED_DIR ?= $(FINAL_DIR)/equiv

%/final.v: $(DIGEST_DIR)/netlist.sha256 %/final.odb
	NETLIST_PATH=$(abspath $@) FLOW_BUILD_DIR=$(abspath $*) $(LAYPNR) -exit flow/netlist.tcl > $*/netlist.log 2>&1 \
	  || { tail -20 $*/netlist.log; exit 1; }

# The proof runs in two jobs. equiv proves the synthesized netlist against the
# RTL, and the job below proves the routed netlist against that same netlist,
# register by register. A single job from the RTL stalls, because the layout's
# repair leaves some net names on the complement of their synthesized value,
# which misleads the synthesis stages that guide it. The chains drive
# scan_out, which synthesis ties low, so the port comes off both copies.
.PHONY: equiv-routed
equiv-routed: equiv $(ROUTED_NETLIST)
	rm -rf $(EQUIV_ROUTED_DIR)
	mkdir -p $(EQUIV_ROUTED_DIR)/in
	$(PYTHON) scripts/remove_outputs.py --top $(SYNTH_TOP) $(EQUIV_NETLIST) $(EQUIV_ROUTED_DIR)/in/synth.v scan_out
	$(PYTHON) scripts/remove_outputs.py --top $(SYNTH_TOP) $(ROUTED_NETLIST) $(EQUIV_ROUTED_DIR)/in/routed.v scan_out
	{ cat tools/equiv_routed.yaml; echo "liberty_files: [$$(printf "'%s', " $(SLOW_LIBS) | sed 's/, $$//')]"; } > $(EQUIV_ROUTED_DIR)/job.yaml
	cd $$(realpath $(EQUIV_ROUTED_DIR)) && { eqcheck --config job.yaml > run.log 2>&1; status=$$?; grep -h 'Verdict' run.log; exit $$status; }

# HAND-OFF VIEWS

VIEWS_DIR ?= build/views
VIEWS_WORK_DIR ?= build/views_work
VIEWS_CORNERS := slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C
VIEWS_ENV = VIEWS_DIR=$(abspath $(VIEWS_DIR)) VIEWS_WORK_DIR=$(abspath $(VIEWS_WORK_DIR)) FLOW_BUILD_DIR=$(abspath $(FINAL_DIR))

DIGEST_abstract = flow/views.tcl flow/settings.tcl
DIGEST_views = flow/views.tcl flow/settings.tcl constraints/func.sdc
DIGEST_views_rcx = flow/views.tcl flow/settings.tcl
DIGEST_views_sdc = flow/views.tcl flow/settings.tcl constraints/func.sdc constraints/shift.sdc
DIGEST_outline = scripts/abstract_outline.py

$(VIEWS_DIR)/stowage_eq.gds: $(FINAL_DIR)/final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_WORK_DIR)/abstract.lef $(VIEWS_DIR)/stowage_eq.v &: $(DIGEST_DIR)/abstract.sha256 $(FINAL_DIR)/final.odb
	@mkdir -p $(VIEWS_WORK_DIR)
	$(VIEWS_ENV) VIEWS_STEP=abstract $(LAYPNR) -exit flow/views.tcl > $(VIEWS_WORK_DIR)/abstract.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK_DIR)/abstract.log; exit 1; }

$(VIEWS_DIR)/stowage_eq.lef: $(DIGEST_DIR)/outline.sha256 $(VIEWS_WORK_DIR)/abstract.lef $(FINAL_DIR)/final.def
	$(PYTHON_EXE) scripts/abstract_outline.py --def $(FINAL_DIR)/final.def --out $@ $(VIEWS_WORK_DIR)/abstract.lef

# OpenROAD extracts, since the router's own extraction differs from sign-off's.
$(VIEWS_WORK_DIR)/extracted.spef: $(DIGEST_DIR)/views_rcx.sha256 $(FINAL_DIR)/final.def
	@mkdir -p $(VIEWS_WORK_DIR)
	$(VIEWS_ENV) VIEWS_STEP=extract openroad -no_init -no_splash -exit flow/views.tcl > $(VIEWS_WORK_DIR)/extract.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK_DIR)/extract.log; exit 1; }

# One session for each corner, one after another.
$(VIEWS_CORNERS:%=$(VIEWS_DIR)/stowage_eq_%.lib): $(VIEWS_DIR)/stowage_eq_%.lib: $(DIGEST_DIR)/views.sha256 $(FINAL_DIR)/final.odb \
    $(VIEWS_WORK_DIR)/extracted.spef
	@mkdir -p $(VIEWS_WORK_DIR)
	$(VIEWS_ENV) VIEWS_STEP=timing VIEWS_CORNER=$* $(LAYPNR) -exit flow/views.tcl > $(VIEWS_WORK_DIR)/$*.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK_DIR)/$*.log; exit 1; }

# Each mode's SDC on the slow corner's SPEF, in a session of its own.
VIEWS_MODES := func shift

$(VIEWS_MODES:%=$(VIEWS_DIR)/stowage_eq_%.sdc): $(VIEWS_DIR)/stowage_eq_%.sdc: $(DIGEST_DIR)/views_sdc.sha256 $(VIEWS_DIR)/stowage_eq_slow_1p08V_125C.lib
	$(VIEWS_ENV) VIEWS_STEP=sdc VIEWS_MODE=$* VIEWS_CORNER=slow_1p08V_125C $(LAYPNR) -exit flow/views.tcl > $(VIEWS_WORK_DIR)/$*.sdc.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK_DIR)/$*.sdc.log; exit 1; }

.PHONY: views
views: $(VIEWS_DIR)/stowage_eq.gds $(VIEWS_DIR)/stowage_eq.lef $(VIEWS_DIR)/stowage_eq.v \
       $(VIEWS_MODES:%=$(VIEWS_DIR)/stowage_eq_%.sdc) $(VIEWS_CORNERS:%=$(VIEWS_DIR)/stowage_eq_%.lib)

# The check compares the views with a sign-off run of the same layout, and
# times its ports on that run's SPEF with that run's reference pins, in
# OpenROAD as sign-off does (the router's timer read 2.6 ps off, run 47).
VIEWS_SIGNOFF ?= build/signoff/stowage_eq
DIGEST_views_ports = flow/check_views_routed.tcl flow/settings.tcl constraints/func.sdc
VIEWS_SIGNOFF_PORTS := $(VIEWS_CORNERS:%=$(VIEWS_WORK_DIR)/%.signoff_ports.txt)

$(VIEWS_SIGNOFF_PORTS): $(VIEWS_WORK_DIR)/%.signoff_ports.txt: $(DIGEST_DIR)/views_ports.sha256 $(FINAL_DIR)/final.def \
    $(VIEWS_SIGNOFF)/parasitics/%.spef $(VIEWS_SIGNOFF)/timing/func/%/sta.tsv
	@mkdir -p $(VIEWS_WORK_DIR)
	FLOW_BUILD_DIR=$(abspath $(FINAL_DIR)) VIEWS_CORNER=$* SIGNOFF_SPEF=$(abspath $(VIEWS_SIGNOFF))/parasitics/$*.spef \
	  SIGNOFF_TABLE=$(abspath $(VIEWS_SIGNOFF))/timing/func/$*/sta.tsv \
	  PORTS_OUT=$(abspath $@) openroad -no_init -no_splash -exit flow/check_views_routed.tcl > $(VIEWS_WORK_DIR)/$*.signoff_ports.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK_DIR)/$*.signoff_ports.log; exit 1; }

# FAILING SETUP ENDPOINTS
# Sign-off's timing table of the functional mode at the slow corner, grouped
# by unit and register group, with the worst path of each group timed again
# on the layout (ENDPOINT_SIGNOFF: a sign-off output folder).
ENDPOINT_SIGNOFF ?= build/signoff/stowage_eq
ENDPOINT_DIR ?= $(FINAL_DIR)/endpoints
ENDPOINT_TSV = $(ENDPOINT_SIGNOFF)/timing/func/slow_1p08V_125C/sta.tsv

.PHONY: endpoint-table
endpoint-table:
	@mkdir -p $(ENDPOINT_DIR)
	$(PYTHON) scripts/endpoint_table.py $(ENDPOINT_TSV) --period $(CORE_PERIOD_NS) --endpoints $(ENDPOINT_DIR)/endpoints.txt > /dev/null
	ENDPOINTS=$(abspath $(ENDPOINT_DIR)/endpoints.txt) PATHS=$(abspath $(ENDPOINT_DIR)/paths.rpt) FLOW_BUILD_DIR=$(abspath $(FINAL_DIR)) \
	  $(LAYPNR) -exit flow/endpoint_paths.tcl > $(ENDPOINT_DIR)/paths.log 2>&1 || { tail -20 $(ENDPOINT_DIR)/paths.log; exit 1; }
	$(PYTHON) scripts/endpoint_table.py $(ENDPOINT_TSV) --period $(CORE_PERIOD_NS) --paths $(ENDPOINT_DIR)/paths.rpt > $(ENDPOINT_DIR)/table.rst
	@cat $(ENDPOINT_DIR)/table.rst
