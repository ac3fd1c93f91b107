# EQUIVALENCE WITH THE PREVIOUS RELEASE
# Each unit is synthesized alone from rtl/ and proved against the previous
# release's RTL of the same unit, taken from its commit, with clock gates
# read as enables. A previous unit without scan_en gets that input, unused,
# since the proof holds it at 0 and the ports must agree. Each unit is built
# at its own default parameters.
#
# Release 1.3 is proved against release 1.2, unit by unit, the engine
# included. For a proof against release 1.1 (6a83d8b), set RELEASE_NAMES=1,
# which gives storage that release 1.2 moved into generate blocks its old
# name (scripts/release_names.py), and leave out the units with pipeline
# gates, which hold other values in idle cycles (run 25).
PREVIOUS_RELEASE ?= 2286e74
RELEASE_NAMES ?=
RELEASE_EQUIV_DIR ?= build/equiv_release
RELEASE_EQUIV_UNITS ?= csr_block crossfade pilot_capture eq_channel rls_engine axi_lite_slave

.PHONY: equiv-release
equiv-release:
	rm -rf $(RELEASE_EQUIV_DIR)
	mkdir -p $(RELEASE_EQUIV_DIR)/previous
	git archive $(PREVIOUS_RELEASE) rtl | tar -x -C $(RELEASE_EQUIV_DIR)/previous
	for file in $(RELEASE_EQUIV_DIR)/previous/rtl/*.sv; do \
	  grep -q scan_en rtl/$$(basename $$file) 2>/dev/null || continue; \
	  grep -q scan_en $$file || sed -i '0,/^\(\s*input\s\+logic\s\+rst_n,\)$$/s//\1\n  input  logic scan_en,/' $$file; \
	done
	@status=0; \
	for unit in $(RELEASE_EQUIV_UNITS); do \
	  dir=$(RELEASE_EQUIV_DIR)/$$unit; mkdir -p $$dir/in; \
	  gatesyn ref --top $$unit $(addprefix --lib ,$(SLOW_LIBS)) --findings $$dir/in/ref.findings -o $$dir/in/ref.v \
	    $$(ls $(RELEASE_EQUIV_DIR)/previous/rtl/*.sv | sort) > $$dir/ref.log 2>&1 || { tail -5 $$dir/ref.log; status=1; continue; }; \
	  gatesyn tools/synth.tcl $$unit $$dir/synth $(CORE_PERIOD_NS) $(RTL_FILES) > $$dir/synth.log 2>&1 || { tail -5 $$dir/synth.log; status=1; continue; }; \
	  if [ -n "$(RELEASE_NAMES)" ]; then \
	    $(PYTHON) scripts/release_names.py --top $$unit --keep-suffix $$dir/synth/$$unit.v $$dir/in/net.v > /dev/null || { status=1; continue; }; \
	  else cp $$dir/synth/$$unit.v $$dir/in/net.v; fi; \
	  cp -r $$dir/synth/$$unit.stages $$dir/in/stages; \
	  clock=clk; grep -q '^\s*input\s\+logic\s\+aclk\b' rtl/$$unit.sv && clock=aclk; \
	  { sed -e "s/@TOP@/$$unit/" -e "s/@CLOCK@/$$clock/" tools/equiv_release.yaml \
	      | if grep -q scan_en rtl/$$unit.sv; then cat; else grep -v '^constants:'; fi; \
	    echo "liberty_files: [$$(printf "'%s', " $(SLOW_LIBS) | sed 's/, $$//')]"; } > $$dir/job.yaml; \
	  ( cd $$(realpath $$dir) && eqcheck --config job.yaml > run.log 2>&1 ); result=$$?; \
	  echo "$$unit: $$(grep -h 'Verdict' $$dir/run.log | sed 's/.*Verdict: //' | cut -c1-60)"; \
	  [ $$result -eq 0 ] || status=1; \
	done; exit $$status
