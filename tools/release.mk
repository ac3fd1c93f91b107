# EQUIVALENCE WITH THE PREVIOUS RELEASE
# Each unit is synthesized alone from a copy of rtl/ and proved against the
# previous release's RTL of the same unit, taken from its commit, with clock
# gates read as enables. A previous unit without scan_en gets that input,
# unused, since the proof holds it at 0 and the ports must agree. A unit is
# built at its own default parameters, or at those given after a colon
# (rls_engine:TAPS=12, several joined by commas).
#
# Release 1.8 is proved against release 1.7 (299c9ee) in every unit that its
# repair leaves alone; the engine, vector file and weight unit change on
# purpose. Release 1.7 was proved against release 1.6 (c9d22cf), and release
# 1.6 against release 1.5 (ec9c1da), with the units of their commits.
# Release 1.5 was proved against release 1.4 (563a898) with
# PREVIOUS_RELEASE=563a898 and the units of its commit: its P
# banks pick another macro at 12 taps, so the modules of RELEASE_EQUIV_BOXES
# are black boxes in both copies and compared at their pins. The checker
# reads no parameters on an instance, so they are taken off the boxes in the
# copy of the netlist; the bank's WORDS only picks the macro inside the box.
#
# PREVIOUS_RELEASE=2286e74 gives the proof of release 1.3 against release
# 1.2. For a proof against release 1.1 (6a83d8b), set RELEASE_NAMES=1,
# which gives storage that release 1.2 moved into generate blocks its old
# name (scripts/release_names.py), and leave out the units with pipeline
# gates, which hold other values in idle cycles (run 25).
PREVIOUS_RELEASE ?= 299c9ee
RELEASE_NAMES ?=
RELEASE_EQUIV_DIR ?= build/equiv_release
RELEASE_EQUIV_UNITS ?= crossfade pilot_capture pilot_capture:TAPS=12 eq_channel eq_channel:TAPS=12 \
                       rls_lane rls_gain rls_recip rls_row_sum rls_sequencer rls_sequencer:TAPS=12 \
                       csr_block csr_block:TAPS=12 axi_lite_slave reset_sync reset_sync:DELAY=3 sync_2ff clock_gate
RELEASE_EQUIV_BOXES ?= pmatrix_bank
RELEASE_EQUIV_THREADS ?= 2
RELEASE_EQUIV_MUTATE ?=

.PHONY: equiv-release equiv-release-negative
equiv-release:
	rm -rf $(RELEASE_EQUIV_DIR)
	mkdir -p $(RELEASE_EQUIV_DIR)/previous $(RELEASE_EQUIV_DIR)/current/rtl
	git archive $(PREVIOUS_RELEASE) rtl | tar -x -C $(RELEASE_EQUIV_DIR)/previous
	for file in $(RELEASE_EQUIV_DIR)/previous/rtl/*.sv; do \
	  grep -q scan_en rtl/$$(basename $$file) 2>/dev/null || continue; \
	  grep -q scan_en $$file || sed -i '0,/^\(\s*input\s\+logic\s\+rst_n,\)$$/s//\1\n  input  logic scan_en,/' $$file; \
	done
	cp $(RTL_FILES) $(RELEASE_EQUIV_DIR)/current/rtl/
	@if [ -n '$(RELEASE_EQUIV_MUTATE)' ]; then \
	  file=$(RELEASE_EQUIV_DIR)/current/rtl/$(word 1,$(subst :, ,$(RELEASE_EQUIV_MUTATE))); cp $$file $$file.orig; \
	  sed -i '$(patsubst $(word 1,$(subst :, ,$(RELEASE_EQUIV_MUTATE))):%,%,$(RELEASE_EQUIV_MUTATE))' $$file; \
	  ! cmp -s $$file $$file.orig || { echo "mutation changes nothing"; exit 1; }; diff $$file.orig $$file; rm $$file.orig; fi
	@status=0; \
	for spec in $(RELEASE_EQUIV_UNITS); do \
	  unit=$${spec%%:*}; parameters=; [ "$$unit" = "$$spec" ] || parameters=$${spec#*:}; parameters=$${parameters//,/ }; \
	  dir=$(RELEASE_EQUIV_DIR)/$${spec//[:=,]/_}; mkdir -p $$dir/in; start=$$(date +%s); \
	  gatesyn ref --top $$unit $$(for parameter in $$parameters; do echo -G $$parameter; done) $(addprefix --blackbox ,$(RELEASE_EQUIV_BOXES)) \
	    $(addprefix --lib ,$(SLOW_LIBS)) --threads $(RELEASE_EQUIV_THREADS) --findings $$dir/in/ref.findings -o $$dir/in/ref.v \
	    $$(ls $(RELEASE_EQUIV_DIR)/previous/rtl/*.sv | sort) > $$dir/ref.log 2>&1 || { tail -5 $$dir/ref.log; status=1; continue; }; \
	  SYNTH_PARAMETERS="$$parameters" SYNTH_BLACKBOXES="$(RELEASE_EQUIV_BOXES)" SYNTH_THREADS=$(RELEASE_EQUIV_THREADS) \
	    gatesyn tools/synth.tcl $$unit $$dir/synth $(CORE_PERIOD_NS) $$(ls $(RELEASE_EQUIV_DIR)/current/rtl/*.sv | sort) \
	    > $$dir/synth.log 2>&1 || { tail -5 $$dir/synth.log; status=1; continue; }; \
	  if [ -n "$(RELEASE_NAMES)" ]; then \
	    $(PYTHON) scripts/release_names.py --top $$unit --keep-suffix $$dir/synth/$$unit.v $$dir/in/net.v > /dev/null || { status=1; continue; }; \
	  else cp $$dir/synth/$$unit.v $$dir/in/net.v; fi; \
	  for box in $(RELEASE_EQUIV_BOXES); do sed -i -E "s/^(\s*$$box) #\(.*\)\) /\1 /" $$dir/in/net.v; done; \
	  cp -r $$dir/synth/$$unit.stages $$dir/in/stages; \
	  clock=clk; grep -q '^\s*input\s\+logic\s\+aclk\b' rtl/$$unit.sv && clock=aclk; \
	  { sed -e "s/@TOP@/$$unit/" -e "s/@CLOCK@/$$clock/" -e "s/@THREADS@/$(RELEASE_EQUIV_THREADS)/" tools/equiv_release.yaml \
	      | if grep -q scan_en rtl/$$unit.sv; then cat; else grep -v '^constants:'; fi; \
	    echo "liberty_files: [$$(printf "'%s', " $(SLOW_LIBS) | sed 's/, $$//')]"; } > $$dir/job.yaml; \
	  ( cd $$(realpath $$dir) && eqcheck --config job.yaml > run.log 2>&1 ); result=$$?; \
	  echo "$$spec: exit $$result, $$(grep -h 'Verdict' $$dir/run.log | sed 's/.*Verdict: //' | cut -c1-60), $$(( $$(date +%s) - start )) s"; \
	  [ $$result -eq 0 ] || status=1; \
	done; exit $$status

# A one-bit change must make the proof fail with a difference found (exit
# 1): the settle count of the handover switch (15 to 14), and the first
# crossfade weight (1 to 3). Release 1.5's test changed the engine
# (wr_addr step, read-only pass write) with the units rls_engine:TAPS=12 and
# rls_engine.
RELEASE_EQUIV_NEGATIVE ?= \
  crossfade.sv:s/(settle\s==\s4\x27d15)/(settle==4\x27d14)/ \
  crossfade.sv:s/switch_now\s?\s9\x27d1\s:/switch_now?9\x27d3:/
RELEASE_EQUIV_NEGATIVE_UNITS ?= crossfade

equiv-release-negative:
	@mkdir -p $(RELEASE_EQUIV_DIR)_negative; status=0; count=0; \
	for change in $(foreach change,$(RELEASE_EQUIV_NEGATIVE),'$(change)'); do \
	  count=$$((count + 1)); log=$(RELEASE_EQUIV_DIR)_negative/$$count.log; \
	  $(MAKE) --no-print-directory equiv-release RELEASE_EQUIV_UNITS='$(RELEASE_EQUIV_NEGATIVE_UNITS)' \
	    RELEASE_EQUIV_MUTATE="$$change" RELEASE_EQUIV_DIR=$(RELEASE_EQUIV_DIR)_negative/$$count > $$log 2>&1; \
	  for spec in $(RELEASE_EQUIV_NEGATIVE_UNITS); do \
	    verdict=$$(grep -h "^$$spec: exit" $$log); \
	    case "$$verdict" in \
	      "$$spec: exit 1, NOT-EQUIVALENT"*) echo "caught at $$spec: $${change#*:} ($${verdict##*, })";; \
	      *) echo "NOT CAUGHT at $$spec: $${change#*:} ($${verdict:-no verdict, see $$log})"; status=1;; \
	    esac; \
	  done; \
	done; exit $$status

# ROUNDING SHIFT AT EACH PARAMETER SET
# rls_shift_round is proved against release 1.2's at every
# parameter set that rtl/ instantiates (IW OW MAX_RIGHT MAX_LEFT, SW 16).
# SHIFT_EQUIV_MUTATE holds a sed expression for the new copy, for the
# negative test: the proof must then fail.
SHIFT_EQUIV_RELEASE ?= 2286e74
SHIFT_EQUIV_DIR ?= build/equiv_shift
SHIFT_EQUIV_SETS ?= 51:34:51:34 37:24:9:7 47:26:42:26 41:24:17:7
SHIFT_EQUIV_MUTATE ?=
CELL_LIB := $(firstword $(SLOW_LIBS))

.PHONY: equiv-shift-round
equiv-shift-round:
	rm -rf $(SHIFT_EQUIV_DIR)
	mkdir -p $(SHIFT_EQUIV_DIR)/previous $(SHIFT_EQUIV_DIR)/new
	git archive $(SHIFT_EQUIV_RELEASE) rtl/rls_shift_round.sv | tar -x -C $(SHIFT_EQUIV_DIR)/previous
	cp rtl/rls_shift_round.sv $(SHIFT_EQUIV_DIR)/new/
	if [ -n '$(SHIFT_EQUIV_MUTATE)' ]; then sed -i '$(SHIFT_EQUIV_MUTATE)' $(SHIFT_EQUIV_DIR)/new/rls_shift_round.sv; \
	  ! cmp -s rtl/rls_shift_round.sv $(SHIFT_EQUIV_DIR)/new/rls_shift_round.sv || { echo "mutation changes nothing"; exit 1; }; fi
	@status=0; \
	for set in $(SHIFT_EQUIV_SETS); do \
	  IFS=: read iw ow right left <<< "$$set"; \
	  dir=$(SHIFT_EQUIV_DIR)/p_$${iw}_$${ow}_$${right}_$${left}; mkdir -p $$dir/in; \
	  params="-G IW=$$iw -G OW=$$ow -G SW=16 -G MAX_RIGHT=$$right -G MAX_LEFT=$$left"; \
	  gatesyn ref --top rls_shift_round $$params --lib $(CELL_LIB) -o $$dir/in/ref.v \
	    $(SHIFT_EQUIV_DIR)/previous/rtl/rls_shift_round.sv > $$dir/ref.log 2>&1 || { tail -5 $$dir/ref.log; status=1; continue; }; \
	  gatesyn --top rls_shift_round $$params --lib $(CELL_LIB) --same-polarity --threads 4 --stages $$dir/in/stages \
	    -o $$dir/in/net.v $(SHIFT_EQUIV_DIR)/new/rls_shift_round.sv > $$dir/synth.log 2>&1 || { tail -5 $$dir/synth.log; status=1; continue; }; \
	  { echo "input_paths:"; \
	    echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	    echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	    echo "verilog_design1_top: 'rls_shift_round'"; \
	    echo "verilog_design2_top: 'rls_shift_round'"; \
	    echo "liberty_files: ['$(CELL_LIB)']"; \
	    echo "coarse_cells: true"; \
	    echo "golden_x: free"; \
	    echo "hints: ['in/stages']"; \
	    echo "threads: 4"; \
	    echo "budget_wall_s: 1800"; \
	    echo "report_json: 'report.json'"; \
	    echo "log_file: 'equiv.log'"; } > $$dir/job.yaml; \
	  ( cd $$(realpath $$dir) && eqcheck --config job.yaml > run.log 2>&1 ); result=$$?; \
	  echo "IW $$iw OW $$ow MAX_RIGHT $$right MAX_LEFT $$left: exit $$result, $$(grep -h 'Verdict' $$dir/run.log | sed 's/.*Verdict: //' | cut -c1-40)"; \
	  [ $$result -eq 0 ] || status=1; \
	done; exit $$status

# EQUIVALENCE ACROSS CUT PIPELINES
# Release 1.4 forms the lane, gain and weight-unit products with other
# pipeline registers than release 1.2. Both releases' units are cut where
# their registers part: tests/cuts/previous.patch and current.patch turn the
# product pipeline registers into wires and feed the weight unit's cut cone
# from new ports, and the cut units are proved equal from reset with
# registers free. The current lane's sums are widened to 51 bits in the
# patch, which the range claims of make lane-ranges allow. Release 1.2 comes
# from tests/release_1_2. EQUIV_CUT_MUTATE holds FILE:SED for the current
# copy, for the negative test: the proof must then fail. The reciprocal is no
# pipeline: its patches drop release 1.2's part_high for the live product and
# decode phase as one-hot in both releases, which make recip-invariants allows.
# Release 1.8 widens the weight unit's weights, so its proof holds up to
# release 1.7 and runs at 299c9ee.
EQUIV_CUT_DIR ?= build/equiv_cut
EQUIV_CUT_UNITS ?= rls_gain rls_recip
EQUIV_CUT_MUTATE ?=
EQUIV_CUT_BUDGET ?= 1200

.PHONY: equiv-cut
equiv-cut:
	rm -rf $(EQUIV_CUT_DIR)
	mkdir -p $(EQUIV_CUT_DIR)/previous/rtl $(EQUIV_CUT_DIR)/current/rtl
	cp tests/release_1_2/rtl/*.sv $(EQUIV_CUT_DIR)/previous/rtl/
	cp rtl/*.sv $(EQUIV_CUT_DIR)/current/rtl/
	patch -s -d $(EQUIV_CUT_DIR)/previous -p1 < tests/cuts/previous.patch
	patch -s -d $(EQUIV_CUT_DIR)/current -p1 < tests/cuts/current.patch
	@if [ -n '$(EQUIV_CUT_MUTATE)' ]; then \
	  file=$(EQUIV_CUT_DIR)/current/rtl/$(word 1,$(subst :, ,$(EQUIV_CUT_MUTATE))); cp $$file $$file.orig; \
	  sed -i '$(patsubst $(word 1,$(subst :, ,$(EQUIV_CUT_MUTATE))):%,%,$(EQUIV_CUT_MUTATE))' $$file; \
	  ! cmp -s $$file $$file.orig || { echo "mutation changes nothing"; exit 1; }; diff $$file.orig $$file; rm $$file.orig; fi
	@status=0; \
	for unit in $(EQUIV_CUT_UNITS); do \
	  dir=$(EQUIV_CUT_DIR)/$$unit; mkdir -p $$dir/in; start=$$(date +%s); \
	  gatesyn ref --top $$unit --lib $(CELL_LIB) --findings $$dir/in/ref.findings -o $$dir/in/ref.v \
	    $$(ls $(EQUIV_CUT_DIR)/previous/rtl/*.sv | sort) > $$dir/ref.log 2>&1 || { tail -5 $$dir/ref.log; status=1; continue; }; \
	  gatesyn --top $$unit --lib $(CELL_LIB) --same-polarity --registers keep --threads 4 --stages $$dir/in/stages \
	    -o $$dir/in/net.v $$(ls $(EQUIV_CUT_DIR)/current/rtl/*.sv | sort) > $$dir/synth.log 2>&1 || { tail -5 $$dir/synth.log; status=1; continue; }; \
	  { echo "input_paths:"; \
	    echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	    echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	    echo "verilog_design1_top: '$$unit'"; \
	    echo "verilog_design2_top: '$$unit'"; \
	    echo "liberty_files: ['$(CELL_LIB)']"; \
	    echo "mode: reset"; \
	    echo "reset: {rst_n: 0}"; \
	    echo "reset_cycles: 1"; \
	    echo "clock: ['clk']"; \
	    echo "clock_gates: as_enables"; \
	    echo "coarse_cells: true"; \
	    echo "golden_x: free"; \
	    if grep -q scan_en rtl/$$unit.sv; then echo "constants: {scan_en: 0}"; fi; \
	    echo "hints: ['in/stages']"; \
	    echo "threads: 4"; \
	    echo "budget_wall_s: $(EQUIV_CUT_BUDGET)"; \
	    echo "report_json: 'report.json'"; \
	    echo "log_file: 'equiv.log'"; } > $$dir/job.yaml; \
	  ( cd $$(realpath $$dir) && eqcheck --config job.yaml > run.log 2>&1 ); result=$$?; \
	  echo "$$unit: exit $$result, $$(grep -h 'Verdict' $$dir/run.log | sed 's/.*Verdict: //' | cut -c1-40), $$(( $$(date +%s) - start )) s"; \
	  [ $$result -eq 0 ] || status=1; \
	done; exit $$status

# A flipped least significant bit of each product of the current copy must
# make its unit's proof fail, with a difference found (exit 1). The
# reciprocal's product flips bit 17, the lowest whose flip the checker decides
# (run 41).
EQUIV_CUT_NEGATIVE ?= \
  rls_gain:rls_gain.sv:s/p_re\s*=\s41\x27(a_re_delay)/p_re=41\x27sd1^41\x27(a_re_delay)/ \
  rls_gain:rls_gain.sv:s/p_im\s*=\s41\x27(a_im_delay)/p_im=41\x27sd1^41\x27(a_im_delay)/ \
  rls_recip:rls_recip.sv:s/product\s*=\s35\x27(x)\s\*\s35\x27(factor);/product=(35\x27(x)*35\x27(factor))^(35\x27d1<<17);/

.PHONY: equiv-cut-negative
equiv-cut-negative:
	@mkdir -p $(EQUIV_CUT_DIR)_negative; status=0; count=0; \
	for change in $(foreach change,$(EQUIV_CUT_NEGATIVE),'$(change)'); do \
	  count=$$((count + 1)); unit=$${change%%:*}; mutate=$${change#*:}; log=$(EQUIV_CUT_DIR)_negative/$$count.log; \
	  $(MAKE) --no-print-directory equiv-cut EQUIV_CUT_UNITS=$$unit EQUIV_CUT_MUTATE="$$mutate" \
	    EQUIV_CUT_DIR=$(EQUIV_CUT_DIR)_negative/$$count > $$log 2>&1; \
	  verdict=$$(grep -h "^$$unit: exit" $$log); \
	  case "$$verdict" in \
	    "$$unit: exit 1, NOT-EQUIVALENT"*) echo "caught: $$mutate ($${verdict##*, })";; \
	    *) echo "NOT CAUGHT: $$mutate ($${verdict:-no verdict, see $$log})"; status=1;; \
	  esac; \
	done; exit $$status
