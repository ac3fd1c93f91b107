# SDC CHECK

# Each mode's SDC is read on the synthesized netlist in OpenROAD. Any warning
# fails the check, which covers names that match nothing and check_setup.
SDC_MODES ?= func shift
SDC_DIR ?= constraints
SDC_CHECK_DIR ?= build/sdc_check

.PHONY: check-sdc

check-sdc: $(SYNTH_NETLIST)
	@mkdir -p $(SDC_CHECK_DIR)
	@status=0; \
	for mode in $(SDC_MODES); do \
	  log=$(SDC_CHECK_DIR)/$$mode.log; \
	  NETLIST=$(SYNTH_NETLIST) TOP=$(SYNTH_TOP) SDC=$(SDC_DIR)/$$mode.sdc \
	    openroad -no_init -no_splash -exit constraints/check_sdc.tcl > $$log 2>&1 || { echo "$$mode: openroad failed"; status=1; }; \
	  if grep -qi 'warning\|error' $$log; then echo "$$mode: FAIL"; grep -i 'warning\|error' -A3 $$log | head -40; status=1; \
	  elif ! grep -q '^checked 2 clocks' $$log; then echo "$$mode: FAIL, the check did not finish"; status=1; \
	  else echo "$$mode: clean, $$(grep '^checked' $$log)"; fi; \
	done; exit $$status
