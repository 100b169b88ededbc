# Revision 3 lane resets, from the pins' side of the dispatcher: the testbench with a check bound
# into the dispatcher, on the revised sources of the chip and of the two-engine derivative

LANE_RESET_DIR   := $(BUILD)/lane_reset
LANE_RESET_CHECK := tb/kumara_lane_reset_check.sv
LANE_RESET_FAULT := tests/cases/lane_reset_released_early.patch
LANE_RESET_RUNS  := +test=power_up,+seed=12 +test=resets,+seed=4 +test=reset_sweep,+seed=5
LANE_RESET_SRCS  ?= $(SRC_DIR) $(TWO_SRC)

# $(call lane_reset_files,SOURCES) in the order of design.json, then the bench and the check
lane_reset_files = $(GATE_MODELS) $(addprefix $(1)/,$(DESIGN_FILES)) $(1)/model/kumara_model_pkg.sv \
	$(foreach name,$(BENCH_NAMES),$(1)/tb/$(name).sv) $(LANE_RESET_CHECK)

.PHONY: lane-reset-check

# Every run must pass on each copy, and the power-up run must fail on the check on a copy whose
# dispatcher releases the lanes 16 cycles after rst_n.
lane-reset-check: sources two-engines-sources
	@rm -rf $(LANE_RESET_DIR) && mkdir -p $(LANE_RESET_DIR)
	@status=0; \
	for source in $(LANE_RESET_SRCS); do \
	  name=$$(basename $$(dirname $$source) | sed 's/^$(notdir $(BUILD))$$/one_engine/'); \
	  for run in $(LANE_RESET_RUNS); do \
	    log=$(LANE_RESET_DIR)/$$name.$$run.log; \
	    $(call GATE_SIM_RUN,kumara_tb,$(call lane_reset_files,$$source),$$(echo $$run | tr , ' ') +period_ns=7.5) > $$log 2>&1; \
	    if [ $$? -eq 0 ] && grep -q '^BENCH PASS' $$log; then echo "pass $$name $$run"; \
	    else echo "FAIL $$name $$run, see $$log"; status=1; fi; \
	  done; \
	  faulty=$(LANE_RESET_DIR)/$$name.faulty; \
	  cp -r $$source $$faulty && patch -p1 -s -d $$faulty < $(LANE_RESET_FAULT) || { status=1; continue; }; \
	  log=$$faulty.log; \
	  if $(call GATE_SIM_RUN,kumara_tb,$(call lane_reset_files,$$faulty),+test=power_up +seed=12 +period_ns=7.5) > $$log 2>&1; then \
	    echo "FAIL $$name: the check passed a copy that releases the lanes early"; status=1; \
	  elif grep -q 'before its first enable' $$log; then \
	    echo "$$name, lanes released early: $$(grep -m 1 -o 'lane 0 reset released.*' $$log)"; \
	  else echo "FAIL $$name: the faulty copy failed, but not on the check, see $$log"; status=1; fi; \
	done; \
	exit $$status
