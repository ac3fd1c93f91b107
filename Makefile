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

include tools/tools.mk
include tools/flow.mk
include tools/scan.mk
include constraints/check.mk

.PHONY: all test model-test cases unit bench lint check-floorplan check-scan \
        ci-signoff early signoff picture clean FORCE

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
	bash tb/unit/run_axi.sh

bench:
	bash tb/run_bench.sh

lint:
	bash tb/unit/lint.sh

check-distance: $(FLOW_PLACED_DEF)
	$(PYTHON) scripts/check_distance.py $(FLOW_PLACED_DEF)

check-distance-routed: $(FLOW_DIR)/final.def
	$(PYTHON) scripts/check_distance.py $(FLOW_DIR)/final.def

# PICTURE

picture: $(FLOW_DIR)/final.def
	IMAGE_DEF=$(abspath $(FLOW_DIR)/final.def) IMAGE_PATH=$(abspath runs/layout.png) IMAGE_WIDTH=700 FLOW_BUILD_DIR=$(abspath $(FLOW_DIR)) \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/image.tcl > $(FLOW_DIR)/picture.log 2>&1

# SIGN-OFF

ci-signoff:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j 4

check-floorplan: $(FLOW_PLACED_DEF)
	$(PYTHON) scripts/check_floorplan.py --before-stitch --placed $(FLOW_PLACED_DEF)

check-scan: scan-sim
	$(PYTHON) scripts/check_scan.py --chains $(FLOW_DIR)/scan_chains.txt --log $(SCAN_LOG)
	$(PYTHON) scripts/check_floorplan.py --placed $(FLOW_DIR)/scan.def --chains $(FLOW_DIR)/scan_chains.txt

early: $(FLOW_PLACED_DEF)
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_PLACED_DEF)

signoff:
	$(SIGNOFF) run $(CONFIG)

clean:
	rm -rf build/*
