# EQUIVALENCE WITH THE PREVIOUS RELEASE
# Each unit that carries only load gates is synthesized alone from rtl/ and
# proved against the previous release's RTL of the same unit, taken from its
# commit, with clock gates read as enables. Storage that moved into generate
# blocks first gets its old name (scripts/release_names.py), and a previous
# unit without scan_en gets that input, unused, since the proof holds it at
# 0 and the ports must agree. Units with
# pipeline gates hold other values in idle cycles and are left out, and the
# whole netlist is not proved here (run 25). Each unit is built at its own
# default parameters.
PREVIOUS_RELEASE ?= 6a83d8b
RELEASE_EQUIV_DIR ?= build/equiv_release
RELEASE_EQUIV_UNITS ?= csr_block crossfade pilot_capture eq_channel rls_vector_file

.PHONY: equiv-release
equiv-release:
	rm -rf $(RELEASE_EQUIV_DIR)
	mkdir -p $(RELEASE_EQUIV_DIR)/previous
	git archive $(PREVIOUS_RELEASE) rtl | tar -x -C $(RELEASE_EQUIV_DIR)/previous
	for file in $(RELEASE_EQUIV_DIR)/previous/rtl/*.sv; do \
	  grep -q scan_en $$file || sed -i '0,/^\(\s*input\s\+logic\s\+rst_n,\)$$/s//\1\n  input  logic scan_en,/' $$file; \
	done
	@status=0; \
	for unit in $(RELEASE_EQUIV_UNITS); do \
	  dir=$(RELEASE_EQUIV_DIR)/$$unit; mkdir -p $$dir/in; \
	  gatesyn ref --top $$unit $(addprefix --lib ,$(SLOW_LIBS)) --findings $$dir/in/ref.findings -o $$dir/in/ref.v \
	    $$(ls $(RELEASE_EQUIV_DIR)/previous/rtl/*.sv | sort) > $$dir/ref.log 2>&1 || { tail -5 $$dir/ref.log; status=1; continue; }; \
	  gatesyn tools/synth.tcl $$unit $$dir/synth $(CORE_PERIOD_NS) $(RTL_FILES) > $$dir/synth.log 2>&1 || { tail -5 $$dir/synth.log; status=1; continue; }; \
	  $(PYTHON) scripts/release_names.py --top $$unit --keep-suffix $$dir/synth/$$unit.v $$dir/in/net.v > /dev/null || { status=1; continue; }; \
	  cp -r $$dir/synth/$$unit.stages $$dir/in/stages; \
	  { sed "s/@TOP@/$$unit/" tools/equiv_release.yaml; echo "liberty_files: [$$(printf "'%s', " $(SLOW_LIBS) | sed 's/, $$//')]"; } > $$dir/job.yaml; \
	  ( cd $$(realpath $$dir) && eqcheck --config job.yaml > run.log 2>&1 ); result=$$?; \
	  echo "$$unit: $$(grep -h 'Verdict' $$dir/run.log | sed 's/.*Verdict: //' | cut -c1-60)"; \
	  [ $$result -eq 0 ] || status=1; \
	done; exit $$status
