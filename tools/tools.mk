# SETTINGS

SYNTH_TOP ?= stowage_eq
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SYNTH_DIR ?= build/synth
SYNTH_NETLIST ?= $(SYNTH_DIR)/$(SYNTH_TOP).v
SYNTH_SDC ?= constraints/func.sdc

KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBS := $(KIT_CELLS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(KIT_CELLS)/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib \
             $(KIT_CELLS)/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib \
             $(KIT_CELLS)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# SYNTHESIS

.PHONY: synth synth-unit equiv

synth: $(SYNTH_NETLIST)

# One synthesis a netlist: name, folder and sources. Each is redone when the
# content of its sources changes.
define synthesis
DIGEST_$(1) = tools/synth.tcl $(SYNTH_SDC) $(3)

$(2)/$(SYNTH_TOP).v: $(DIGEST_DIR)/$(1).sha256
	@mkdir -p $(2)
	gatesyn tools/synth.tcl $(SYNTH_TOP) $(2) $(SYNTH_SDC) $(3) > $(2)/$(SYNTH_TOP).log 2>&1 || { tail -20 $(2)/$(SYNTH_TOP).log; exit 1; }
	@if grep -h 'SDC-002' $(2)/$(SYNTH_TOP).log; then rm -f $$@; echo "$(SYNTH_SDC) was not read cleanly"; exit 1; fi
	@grep -h 'FLOW-040' $(2)/$(SYNTH_TOP).log
	@cat $(2)/$(SYNTH_TOP).counts.txt
endef

$(eval $(call synthesis,synth,$(SYNTH_DIR),$(RTL_FILES)))
ifdef BASE_SYNTH_DIR
$(eval $(call synthesis,synth_base,$(BASE_SYNTH_DIR),$(BASE_RTL_FILES)))
endif

# One module alone for trial counts: make synth-unit UNIT=rls_lane
UNIT ?= rls_lane
UNIT_PERIOD ?= $(CORE_PERIOD_NS)
UNIT_FILES ?= $(RTL_FILES)

synth-unit:
	@mkdir -p $(SYNTH_DIR)/unit
	gatesyn tools/synth.tcl $(UNIT) $(SYNTH_DIR)/unit $(UNIT_PERIOD) $(UNIT_FILES) > $(SYNTH_DIR)/unit/$(UNIT).log 2>&1 || { tail -20 $(SYNTH_DIR)/unit/$(UNIT).log; exit 1; }
	@grep -h 'FLOW-040' $(SYNTH_DIR)/unit/$(UNIT).log
	@cat $(SYNTH_DIR)/unit/$(UNIT).counts.txt

# AREA BY UNIT AND CLASS
# A synthesis that keeps every module apart, for the area table only. With
# AREA_COMMIT set it builds that commit's RTL; AREA_SETTINGS passes the
# synthesis settings of the release being measured (release 1.2:
# SYNTH_EFFORT=medium SYNTH_LATE_DERATE=1.10 CORE_PERIOD_NS=6.666).
AREA_DIR ?= build/area
AREA_COMMIT ?=
AREA_SETTINGS ?=

.PHONY: area-table
area-table:
	rm -rf $(AREA_DIR)
	mkdir -p $(AREA_DIR)/rtl
	if [ -n "$(AREA_COMMIT)" ]; then git archive $(AREA_COMMIT) rtl | tar -x -C $(AREA_DIR); else cp rtl/*.sv $(AREA_DIR)/rtl/; fi
	env SYNTH_KEEP_HIERARCHY=1 $(AREA_SETTINGS) gatesyn tools/synth.tcl $(SYNTH_TOP) $(AREA_DIR)/synth $(SYNTH_SDC) \
	  $$(ls $(AREA_DIR)/rtl/*.sv | sort) > $(AREA_DIR)/synth.log 2>&1 || { tail -20 $(AREA_DIR)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(AREA_DIR)/synth.log
	$(PYTHON) scripts/area_table.py $(AREA_DIR)/synth/$(SYNTH_TOP).cells_hier.txt \
	  --words $(AREA_DIR)/synth/$(SYNTH_TOP).stages/words.v --estimate $(AREA_DIR)/synth/$(SYNTH_TOP).estimate.txt \
	  > $(AREA_DIR)/table.rst
	@head -30 $(AREA_DIR)/table.rst

# EQUIVALENCE

# The checker refuses inputs in its working folder and paths through links,
# so it runs in the resolved folder with its inputs copied one level below.
EQUIV_DIR ?= $(SYNTH_DIR)/equiv
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_REMOVE_PORTS ?=

equiv: $(EQUIV_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top $(SYNTH_TOP) $(addprefix --lib ,$(SLOW_LIBS)) $(addprefix --remove-port ,$(EQUIV_REMOVE_PORTS)) \
	  --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	cp $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/$(SYNTH_TOP).stages $(EQUIV_DIR)/in/stages
	{ cat tools/equiv.yaml; echo "liberty_files: [$$(printf "'%s', " $(SLOW_LIBS) | sed 's/, $$//')]"; } > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && { eqcheck --config job.yaml > run.log 2>&1; status=$$?; grep -h 'Verdict' run.log; exit $$status; }

# MUTANT PROOFS

# Sign-off mutants that no input can show are proved equal to the RTL here:
# each mutant's netlist against the mutated and the original RTL.
MUTANT_PROOF_DIR ?= build/mutant_proofs
MUTANT_PROOFS ?=

.PHONY: mutant-proofs

mutant-proofs:
	@mkdir -p $(MUTANT_PROOF_DIR)
	python3 tools/mutants/prove.py --out $(MUTANT_PROOF_DIR) $(MUTANT_PROOFS)

# FOUR-STATE RESET CHECK

# The testbench fails on an X or Z at any output once both resets have acted;
# the four-state simulator runs the reset runs on the RTL with the kit's SRAM
# models and the clock-gate model.
XCHECK_DIR ?= build/xcheck
XCHECK_RUNS ?= reset_core,reset_edges reset_axi
SRAM_MODELS := $(KIT_CELLS)/sg13g2_sram/verilog

.PHONY: xcheck

xcheck:
	@mkdir -p $(XCHECK_DIR)
	@python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))" > $(XCHECK_DIR)/files.f
	@printf '%s\n' $(SRAM_MODELS)/RM_IHPSG13_1P_64x64_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_256x48_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v tb/unit/cells/sg13g2_slgcp_1.v tb/stowage_eq_tb.sv >> $(XCHECK_DIR)/files.f
	@status=0; for run in $(XCHECK_RUNS); do \
	  poppy sim -f $(XCHECK_DIR)/files.f -DFUNCTIONAL --top stowage_eq_tb --threads 4 +test=$$run +period_ns=$(CORE_PERIOD_NS) \
	    > $(XCHECK_DIR)/$$run.log 2>&1; \
	  if [ $$? -eq 0 ] && tail -n 3 $(XCHECK_DIR)/$$run.log | grep -q '^BENCH PASS'; then echo "four-state $$run: PASS"; \
	  else echo "four-state $$run: FAIL"; grep -m 5 'ERROR\|FAIL' $(XCHECK_DIR)/$$run.log; status=1; fi; \
	done; exit $$status
