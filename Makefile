SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/stowage_eq.toml

# Stages are redone when the content of their inputs changes, not their dates.
# Each stage depends on a digest of its inputs that is rewritten only when
# that content changes. DIGEST_name lists the inputs of digest name.
DIGEST_DIR := build/digest

$(DIGEST_DIR)/%.sha256: FORCE
	@mkdir -p $(DIGEST_DIR)
	@sha256sum $(DIGEST_$*) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

FORCE:

# SPEED GRADE
# The first clock's period in the design file, which the benches run at. The
# constraints carry the same figure as their default (core_period).
CORE_PERIOD_NS := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# RELEASES
# Release 1.2 is laid out from its own synthesized netlist, and sign-off and
# the own checks judge the flow's layout (FINAL_DIR is FLOW_DIR). Releases
# 1.0 and 1.1 build from their commits (README, Releases).

include tools/tools.mk
include tools/flow.mk
include tools/scan.mk
include tools/eco.mk
include tools/power.mk
include tools/release.mk
include tools/lockstep.mk
include constraints/check.mk

.PHONY: all test model-test cases unit unit-lockstep-long unit-lockstep-negative release-sources \
        check-release-sources recip-invariants bench lint check-floorplan \
        check-scan check-views check-repeaters ci-signoff ci-routed early signoff picture cell-growth clean FORCE

all: test

# TESTS

test: model-test unit bench xcheck

model-test:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) model/cases.py

unit:
	bash tb/unit/run_eq.sh
	bash tb/unit/run_rls.sh
	bash tb/unit/run_dmin.sh
	bash tb/unit/run_bank_lockstep.sh short
	bash tb/unit/run_axi.sh
	bash tb/unit/run_unit_lockstep.sh --units "$(UNIT_LOCKSTEP_UNITS)"

# RELEASE 1.2 SOURCES
# Release 1.2's RLS engine (2286e74) is kept in tests/ for the lockstep
# benches and the cut proofs, so that they run without the history.
RELEASE_1_2 := 2286e74
RELEASE_1_2_FILES := clock_gate.sv pmatrix_bank.sv sram_256x48.sv rls_engine.sv rls_gain.sv rls_lane.sv \
  rls_mult.sv rls_recip.sv rls_row_sum.sv rls_sequencer.sv rls_shift_round.sv rls_vector_file.sv rls_weight_unit.sv

release-sources:
	rm -rf tests/release_1_2/rtl
	mkdir -p tests/release_1_2
	git archive $(RELEASE_1_2) $(addprefix rtl/,$(RELEASE_1_2_FILES)) | tar -x -C tests/release_1_2

check-release-sources:
	rm -rf build/release_1_2
	mkdir -p build/release_1_2
	git archive $(RELEASE_1_2) $(addprefix rtl/,$(RELEASE_1_2_FILES)) | tar -x -C build/release_1_2
	diff -r build/release_1_2/rtl tests/release_1_2/rtl

# Release 1.4's restructured RLS units against release 1.2's in lockstep:
# short runs in the unit tests, long runs and the negative test on demand.
# Release 1.6 changes the lane's arithmetic and release 1.8 the weight unit's
# width, so the lane runs only at commit ec9c1da and the weight unit at
# 299c9ee (UNIT_LOCKSTEP_UNITS=lane or weight there). Their mutants in the
# negative test hold at those commits only, since the changed units differ
# from release 1.2's without any mutant.
UNIT_LOCKSTEP_UNITS ?= gain recip recip-sweep shift
UNIT_LOCKSTEP_SEEDS ?= 1 2 3 4
UNIT_LOCKSTEP_CYCLES ?= 2000000

unit-lockstep-long:
	BUILD_DIR=build/unit/lockstep_long bash tb/unit/run_unit_lockstep.sh --units "$(UNIT_LOCKSTEP_UNITS)" \
	  --seeds "$(UNIT_LOCKSTEP_SEEDS)" --cycles $(UNIT_LOCKSTEP_CYCLES)

unit-lockstep-negative:
	bash tb/unit/run_unit_lockstep.sh --negative

# ENGINE LOCKSTEP
# Release 1.2's RLS engine and rtl/'s run side by side at 12, 24 and 26 taps
# on random legal engine traffic, and every output is compared in every
# cycle. The long runs take about half an hour on two threads, and the negative
# test checks that changed copies of the engine are caught. Release 1.6
# changes the engine's arithmetic and the time at which it clears its
# weights, so these targets hold for release 1.5 and run at commit ec9c1da.
.PHONY: engine-lockstep-long engine-lockstep-negative

engine-lockstep-long:
	bash tb/unit/run_engine_lockstep.sh long

engine-lockstep-negative:
	bash tb/unit/run_engine_lockstep.sh negative

# BANK LOCKSTEP
# Release 1.4's P bank with its 256x48 macro and rtl/'s bank at 48 and 57
# words, where it takes the 64x64 macro, run side by side on random legal
# bank traffic, and rdata_q is compared in every cycle. The long runs give
# 80 million cycles in about half a minute on two threads. The negative test
# checks that changed copies of the bank are caught and that the word limit
# stops the build at 257 words and at 28 taps.
.PHONY: bank-lockstep-long bank-lockstep-negative

bank-lockstep-long:
	bash tb/unit/run_bank_lockstep.sh long

bank-lockstep-negative:
	bash tb/unit/run_bank_lockstep.sh negative

bench:
	bash tb/run_bench.sh

lint:
	bash tb/unit/lint.sh

# Five range and identity claims of the lane products and three bounds of
# the row sums must be unsat, and the three controls one bit narrower sat.
lane-ranges:
	test "$$(z3 scripts/lane_ranges.smt2 | tr '\n' ' ')" = "unsat unsat unsat unsat unsat sat sat unsat unsat unsat sat "

# The reciprocal's phase is zero or one-hot, and phase 2 follows phase 1 with
# x and prod_t held, in both releases, by k-induction; the cut proof of the
# reciprocal rests on these. Each property was seen to fail on a changed copy.
recip-invariants:
	rm -rf build/recip_invariants
	mkdir -p build/recip_invariants
	cd tests/recip && sby -f -d $(CURDIR)/build/recip_invariants/previous previous.sby > $(CURDIR)/build/recip_invariants/previous.log
	cd tests/recip && sby -f -d $(CURDIR)/build/recip_invariants/current current.sby > $(CURDIR)/build/recip_invariants/current.log
	grep -h "DONE (PASS" build/recip_invariants/previous.log build/recip_invariants/current.log

check-distance: $(FLOW_PLACED_DEF)
	$(PYTHON) scripts/check_distance.py $(FLOW_PLACED_DEF)

check-distance-routed: $(FINAL_DIR)/final.def
	$(PYTHON) scripts/check_distance.py $(FINAL_DIR)/final.def

check-repeaters: $(FINAL_DIR)/final.def
	$(PYTHON) scripts/check_repeaters.py $(FINAL_DIR)/final.def

# HAND-OFF VIEWS

check-views: views $(VIEWS_SIGNOFF_PORTS)
	$(PYTHON) scripts/check_views.py --views $(VIEWS_DIR) --work $(VIEWS_WORK_DIR) \
	  --def $(FINAL_DIR)/final.def --gds $(FINAL_DIR)/final.gds --signoff $(VIEWS_SIGNOFF)

# PICTURES AND CELL GROWTH

picture: $(FINAL_DIR)/final.def $(FLOW_DIR)/groute_gcells.txt
	$(PYTHON_EXE) flow/image.py layout --def $(FINAL_DIR)/final.def \
	  --out $(FINAL_DIR)/layout.png --small runs/layout.png > $(FLOW_DIR)/picture.log 2>&1
	$(PYTHON_EXE) flow/image.py congestion --def $(FLOW_DIR)/groute.def --grid $(FLOW_DIR)/groute_gcells.txt \
	  --out $(FLOW_DIR)/congestion.png --small runs/congestion.png >> $(FLOW_DIR)/picture.log 2>&1

cell-growth: $(FLOW_DIR)/final.def
	$(PYTHON) scripts/cell_growth.py --flow $(FLOW_DIR)

# SIGN-OFF

ci-signoff:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j 4

check-floorplan: $(FLOW_PLACED_DEF)
	$(PYTHON) scripts/check_floorplan.py --before-stitch --placed $(FLOW_PLACED_DEF)

check-scan: scan-sim
	$(PYTHON) scripts/check_scan.py --chains $(FLOW_DIR)/scan_chains.txt --log $(SCAN_LOG)
	$(PYTHON) scripts/check_floorplan.py --placed $(FLOW_DIR)/scan.def --chains $(FLOW_DIR)/scan_chains.txt

# Routed design: equivalence with the synthesized RTL, placement, macros,
# supplies, routes, slack and constraints.
ROUTED_CHECKS := equiv,placement,macros,grid,routing,slack,sdc,constrained,exceptions

ci-routed: $(FINAL_DIR)/final.def $(FINAL_DIR)/final.gds
	$(SIGNOFF) run $(CONFIG) -D flow=$(patsubst build/%,%,$(FINAL_DIR)) --only $(ROUTED_CHECKS) -j 8 \
	  --out build/signoff/routed

early: $(FLOW_PLACED_DEF)
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_PLACED_DEF) --out build/signoff/early

# The whole run rebuilds what is out of date, from synthesis to GDS, then
# runs the sign-off command and our own checks. Every check runs, and any
# failure fails the target.
SIGNOFF_CORES ?= 8
SIGNOFF_FLAGS ?=
SIGNOFF_OUT := build/signoff/stowage_eq
OWN_CHECKS := xcheck check-floorplan check-distance-routed check-repeaters check-scan \
              check-power-sources check-views check-current-density

signoff: $(SYNTH_NETLIST) $(FINAL_DIR)/final.def $(FINAL_DIR)/final.gds
	@status=0; \
	$(SIGNOFF) run $(CONFIG) -D flow=$(patsubst build/%,%,$(FINAL_DIR)) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) \
	  --out $(SIGNOFF_OUT) || status=1; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check IR_DIR=$(SIGNOFF_OUT)/ir || { echo "$$check: FAIL"; status=1; }; \
	done; \
	exit $$status

# SUPPLY

# The feed points follow the routed straps, so CI compares the committed
# file with the layout. Neither target makes the layout, to avoid a flow run.
# The density check reads the layout that the sign-off run exported beside
# its ir folder, unless IR_DEF names another.
POWER_SOURCES := signoff/power_sources.toml
IR_DIR ?= build/signoff/stowage_eq/ir
IR_DEF ?=

.PHONY: power-sources check-power-sources check-current-density

power-sources:
	$(PYTHON) scripts/power_sources.py $(FINAL_DIR)/final.def -o $(POWER_SOURCES)

check-power-sources:
	$(PYTHON) scripts/power_sources.py $(FINAL_DIR)/final.def -o $(POWER_SOURCES) --check

check-current-density:
	$(PYTHON) scripts/check_current_density.py $(IR_DIR) $(if $(IR_DEF),--def $(IR_DEF))

# FLOP GROUPS
# Sign-off's power of each register group beside the share of the workload
# run in which it loads. The netlist and the sign-off run are read, never made
# here, to avoid a flow run. FLOP_GROUPS_FLAGS can name flops of an older
# layout that its RTL no longer has, such as bit 11 of PILOT_AMP in release
# 1.1 (--not-in-rtl 'u_csr.pilot_amp[11]').
FLOP_GROUPS_SIGNOFF ?= build/signoff/stowage_eq
FLOP_GROUPS_NETLIST ?= $(FINAL_DIR)/final.v
FLOP_GROUPS_DIR ?= build/flop_groups
FLOP_GROUPS_FLAGS ?=

.PHONY: flop-groups
flop-groups: $(POWER_SIM_DIR)/rtl.vcd
	$(PYTHON) scripts/flop_groups.py --netlist $(FLOP_GROUPS_NETLIST) --vcd $(POWER_SIM_DIR)/rtl.vcd \
	  --log $(POWER_SIM_DIR)/rtl.log --instances $(FLOP_GROUPS_SIGNOFF)/power/instances.tsv \
	  $(FLOP_GROUPS_FLAGS) --out $(FLOP_GROUPS_DIR)

clean:
	rm -rf build/*
