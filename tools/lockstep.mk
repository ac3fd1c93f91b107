# LOCKSTEP
# Two versions of the RTL run side by side in tb/lockstep_tb.sv on the same
# pins, and every output is compared in every clk cycle. The reference comes
# from LOCKSTEP_REF with its modules renamed (scripts/prefix_modules.py), the
# version under test from rtl/ or from LOCKSTEP_DUT. Each run is a case of
# tests/cases/ or a random seed of LOCKSTEP_CYCLES cycles. The two copies
# start from different register values (see BUILD), and only the resets
# bring them together. Both copies are built at LOCKSTEP_TAPS, each tap
# count in a folder of its own. The reference is release 1.4 (563a898);
# LOCKSTEP_REF=2286e74 runs against release 1.2.
LOCKSTEP_TAPS ?= 12
LOCKSTEP_REF ?= 563a898
LOCKSTEP_DUT ?=
LOCKSTEP_SEEDS ?= 1 2 3 4 5 6 7 8
LOCKSTEP_CYCLES ?= 250000
LOCKSTEP_CASES ?= $(notdir $(patsubst %/stim.hex,%,$(wildcard tests/cases/*/stim.hex)))
LOCKSTEP_MUTATE ?=
LOCKSTEP_JOBS ?= 4
LOCKSTEP_DIR ?= build/lockstep$(if $(filter-out 12,$(LOCKSTEP_TAPS)),_taps$(LOCKSTEP_TAPS))

LOCKSTEP_SRAM := $(KIT_CELLS)/sg13g2_sram/verilog
LOCKSTEP_MODELS := $(LOCKSTEP_SRAM)/RM_IHPSG13_1P_64x64_c2_bm_bist.v $(LOCKSTEP_SRAM)/RM_IHPSG13_1P_256x48_c2_bm_bist.v $(LOCKSTEP_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                   $(LOCKSTEP_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v tb/unit/cells/sg13g2_slgcp_1.v
LOCKSTEP_BIN := $(LOCKSTEP_DIR)/sim/lockstep_tb
LOCKSTEP_RUNS := $(addprefix case-,$(LOCKSTEP_CASES)) $(addprefix seed-,$(LOCKSTEP_SEEDS))
LOCKSTEP_LOGS := $(addprefix $(LOCKSTEP_DIR)/logs/,$(addsuffix .log,$(LOCKSTEP_RUNS)))

.PHONY: lockstep lockstep-sources lockstep-build lockstep-runs lockstep-negative lockstep-taps

lockstep: lockstep-build
	@rm -rf $(LOCKSTEP_DIR)/logs
	@$(MAKE) --no-print-directory -j $(LOCKSTEP_JOBS) lockstep-runs
	@passed=0; failed=0; \
	for run in $(LOCKSTEP_RUNS); do \
	  log=$(LOCKSTEP_DIR)/logs/$$run.log; \
	  verdict=$$(grep -h '^LOCKSTEP \(PASS\|FAIL\)' $$log | tail -n 1); \
	  if grep -q '^exit 0 ' $$log && [[ "$$verdict" == "LOCKSTEP PASS"* ]] && ! grep -q '%Error\|%Fatal' $$log; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	    [[ "$$verdict" == "LOCKSTEP FAIL"* ]] || verdict="LOCKSTEP FAIL $$run: no verdict or no clean end, see $$log"; \
	  fi; \
	  echo "$$verdict ($$(sed -n 's/^exit [0-9]* seconds //p' $$log) s)"; \
	  grep -h '^activity\|^MISMATCH' $$log | sed 's/^/    /'; \
	done; \
	echo "lockstep $(LOCKSTEP_REF) against $(if $(LOCKSTEP_DUT),$(LOCKSTEP_DUT),rtl/) at $(LOCKSTEP_TAPS) taps$(if $(LOCKSTEP_MUTATE), with $(LOCKSTEP_MUTATE)): $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# SOURCES
# The reference copy keeps the kit's SRAM models and the clock-gate cell
# under their own names, since neither is in rtl/. LOCKSTEP_MUTATE holds
# FILE:SED pairs for the copy under test, for the negative test, and each
# must change its file. The sed expressions are quoted here, not in a shell
# loop, so that they may hold brackets, stars and semicolons.
lockstep_file = $(LOCKSTEP_DIR)/dut/rtl/$(1)
lockstep_mutate = cp $(lockstep_file) $(lockstep_file).orig && sed -i '$(patsubst $(1):%,%,$(2))' $(lockstep_file) \
  && { ! cmp -s $(lockstep_file) $(lockstep_file).orig || { echo "mutation $(2) changes nothing"; false; }; } \
  && { diff $(lockstep_file).orig $(lockstep_file) || true; } && rm $(lockstep_file).orig

lockstep-sources:
	rm -rf $(LOCKSTEP_DIR)/ref $(LOCKSTEP_DIR)/dut
	mkdir -p $(LOCKSTEP_DIR)/ref/archive $(LOCKSTEP_DIR)/dut
	git archive $(LOCKSTEP_REF) rtl | tar -x -C $(LOCKSTEP_DIR)/ref/archive
	$(PYTHON) scripts/prefix_modules.py --prefix ref_ $(LOCKSTEP_DIR)/ref/archive/rtl $(LOCKSTEP_DIR)/ref/rtl
ifeq ($(LOCKSTEP_DUT),)
	mkdir -p $(LOCKSTEP_DIR)/dut/rtl
	cp rtl/*.sv $(LOCKSTEP_DIR)/dut/rtl/
else
	git archive $(LOCKSTEP_DUT) rtl | tar -x -C $(LOCKSTEP_DIR)/dut
endif
	@$(foreach change,$(LOCKSTEP_MUTATE),$(call lockstep_mutate,$(word 1,$(subst :, ,$(change))),$(change)) &&) true

# BUILD
# In two states (LOCKSTEP_SIM=verilate), --x-initial unique with
# +verilator+rand+reset+2 at run time gives every register a random start
# value. In four states (LOCKSTEP_SIM=four-state) registers start unknown,
# each run compiles on its own, and an unknown output fails the run. The
# tap count goes into the file list as a parameter of the bench. The bench
# counts the split row sums of the copy under test only where that copy has
# them, so that an older release can still be the copy under test.
LOCKSTEP_SIM ?= verilate

ifeq ($(LOCKSTEP_SIM),verilate)
lockstep_run = $(LOCKSTEP_BIN) $(1) +period_ns=$(CORE_PERIOD_NS) +verilator+rand+reset+2 +verilator+seed+$(2)
else ifeq ($(LOCKSTEP_SIM),four-state)
lockstep_run = poppy sim -f $(LOCKSTEP_DIR)/sim/files.f -DFUNCTIONAL --top lockstep_tb --threads 1 $(1) +period_ns=$(CORE_PERIOD_NS)
else
$(error LOCKSTEP_SIM is verilate or four-state, not $(LOCKSTEP_SIM))
endif

lockstep-build: lockstep-sources
	@mkdir -p $(LOCKSTEP_DIR)/sim
	@probe=$$(grep -q 'begin : g_split' $(LOCKSTEP_DIR)/dut/rtl/rls_row_sum.sv && echo 1 || echo 0); \
	printf '%s\n' -GTAPS=$(LOCKSTEP_TAPS) -GSPLIT_PROBE=$$probe $(LOCKSTEP_MODELS) $(LOCKSTEP_DIR)/dut/rtl/*.sv \
	  $(LOCKSTEP_DIR)/ref/rtl/*.sv tb/lockstep_tb.sv > $(LOCKSTEP_DIR)/sim/files.f
ifeq ($(LOCKSTEP_SIM),verilate)
	poppy verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Werror-USERERROR -DFUNCTIONAL --x-initial unique \
	  -j 4 --threads 1 --top-module lockstep_tb --Mdir $(LOCKSTEP_DIR)/sim -o lockstep_tb \
	  -f $(LOCKSTEP_DIR)/sim/files.f > $(LOCKSTEP_DIR)/sim/build.log 2>&1 || { tail -n 20 $(LOCKSTEP_DIR)/sim/build.log; exit 1; }
endif

# RUNS
# Each run writes its log, then its exit code and seconds on the last line.
lockstep-runs: $(LOCKSTEP_LOGS)

$(LOCKSTEP_DIR)/logs/case-%.log: FORCE
	@mkdir -p $(@D)
	@start=$$(date +%s.%N); \
	$(call lockstep_run,+test=$*,1) > $@ 2>&1; status=$$?; \
	echo "exit $$status seconds $$(printf '%.1f' $$(echo "$$(date +%s.%N) - $$start" | bc))" >> $@

$(LOCKSTEP_DIR)/logs/seed-%.log: FORCE
	@mkdir -p $(@D)
	@start=$$(date +%s.%N); \
	$(call lockstep_run,+seed=$* +cycles=$(LOCKSTEP_CYCLES),$*) > $@ 2>&1; status=$$?; \
	echo "exit $$status seconds $$(printf '%.1f' $$(echo "$$(date +%s.%N) - $$start" | bc))" >> $@

# NEGATIVE TEST
# Each change below is applied alone to a copy of rtl/, and the lockstep must
# report a mismatch in at least one run: one bit of the initial P diagonal
# in the RLS lanes, and the round-half-up bit of the LMS step. Where TAPS is
# not a multiple of three, two changes to the split-row branch of the row
# sums follow: lane 2 kept in the row that lane 1 closes, and one added to
# each term of a row that opens inside a read (the least significant bit
# of the sum, 14 bits below pim).
LOCKSTEP_NEGATIVE_SPLIT := rls_row_sum.sv:s/first\[2\]\s=\s~close\[0\]\s&\s~close\[1\];/first[2]=~close[0];/ \
                           rls_row_sum.sv:s/tail_re\s=\stail_re\s+\sterm_re\[l\];/tail_re=tail_re+term_re[l]+1;/
LOCKSTEP_NEGATIVE ?= rls_lane.sv:s/_200000/_200001/ eq_lms.sv:s/scaled.24:1.[^;]*;/scaled[24:1];/ \
                     $(if $(filter-out 0,$(shell expr $(LOCKSTEP_TAPS) % 3)),$(LOCKSTEP_NEGATIVE_SPLIT))
LOCKSTEP_NEGATIVE_RUNS := $(words $(LOCKSTEP_CASES) 1)

define lockstep_negative
dir=$(LOCKSTEP_DIR)_negative/$(1); mkdir -p $$dir; echo "== mutation $(2)"; \
$(MAKE) --no-print-directory lockstep LOCKSTEP_DIR=$$dir LOCKSTEP_MUTATE='$(2)' LOCKSTEP_SEEDS=1 > $$dir/make.log 2>&1; \
caught=$$(grep -c '^LOCKSTEP FAIL .*port' $$dir/make.log); \
broken=$$(grep -c '^LOCKSTEP FAIL .*\(no verdict\|not loaded\|no cycle\)\|^mutation .* changes nothing' $$dir/make.log); \
grep -h '^[<>] \|^LOCKSTEP FAIL .*port' $$dir/make.log | head -n 4; \
if [ "$$caught" -gt 0 ] && [ "$$broken" -eq 0 ]; then \
  echo "negative test PASS: caught by $$caught of $(LOCKSTEP_NEGATIVE_RUNS) runs"; \
else \
  echo "negative test FAIL: caught by $$caught runs, $$broken broken, see $$dir/make.log"; status=1; \
fi;
endef

lockstep-negative:
	@status=0; \
	$(foreach index,$(shell seq $(words $(LOCKSTEP_NEGATIVE))),$(call lockstep_negative,$(index),$(word $(index),$(LOCKSTEP_NEGATIVE)))) \
	exit $$status

# OTHER TAP COUNTS
# A short run of every case and a few seeds at each of LOCKSTEP_TAPS_LIST,
# outside make test. The cases were made at 12 taps, where a block trains
# three times as fast, so at 24 and 26 taps only some of them finish a
# retrain.
LOCKSTEP_TAPS_LIST ?= 24 26
LOCKSTEP_TAPS_SEEDS ?= 1 2 3 4
LOCKSTEP_TAPS_CYCLES ?= 500000

lockstep-taps:
	@status=0; \
	for taps in $(LOCKSTEP_TAPS_LIST); do \
	  $(MAKE) --no-print-directory lockstep LOCKSTEP_TAPS=$$taps LOCKSTEP_SEEDS='$(LOCKSTEP_TAPS_SEEDS)' \
	    LOCKSTEP_CYCLES=$(LOCKSTEP_TAPS_CYCLES) || status=1; \
	done; \
	exit $$status
