# Storage writes of the single-clock FIFOs, on the derivative's patched sources: the testbench with a
# check bound into every sync_fifo, which a storage word may only change through an accepted push

FIFO_CHECK_DIR   := $(BUILD)/fifo_check
FIFO_CHECK       := tb/kumara_fifo_check.sv
FIFO_CHECK_FAULT := tests/cases/fifo_written_without_push.patch
FIFO_CHECK_RUNS  := +test=power_up,+seed=12 +test=overload,+seed=3

fifo_check_files = $(GATE_MODELS) $(addprefix $(1)/,$(DESIGN_FILES)) $(1)/model/kumara_model_pkg.sv \
	$(foreach name,$(BENCH_NAMES),$(1)/tb/$(name).sv) $(FIFO_CHECK)

.PHONY: fifo-storage-check

# Every run must pass on the derivative's copy, and the power-up run must fail on the check on a
# copy whose FIFOs write their storage in every cycle.
fifo-storage-check: two-engines-sources
	@rm -rf $(FIFO_CHECK_DIR) && mkdir -p $(FIFO_CHECK_DIR)
	@status=0; \
	for run in $(FIFO_CHECK_RUNS); do \
	  log=$(FIFO_CHECK_DIR)/$$run.log; \
	  $(call GATE_SIM_RUN,kumara_tb,$(call fifo_check_files,$(TWO_SRC)),$$(echo $$run | tr , ' ') +period_ns=7.5) > $$log 2>&1; \
	  if [ $$? -eq 0 ] && grep -q '^BENCH PASS' $$log; then echo "pass two_engines $$run"; \
	  else echo "FAIL two_engines $$run, see $$log"; status=1; fi; \
	done; \
	faulty=$(FIFO_CHECK_DIR)/faulty; \
	cp -r $(TWO_SRC) $$faulty && patch -p1 -s -d $$faulty < $(FIFO_CHECK_FAULT) || exit 1; \
	log=$$faulty.log; \
	if $(call GATE_SIM_RUN,kumara_tb,$(call fifo_check_files,$$faulty),+test=power_up +seed=12 +period_ns=7.5) > $$log 2>&1; then \
	  echo "FAIL the check passed a copy whose FIFOs write their storage in every cycle"; status=1; \
	elif grep -q 'without an accepted push' $$log; then \
	  echo "FIFOs written in every cycle: $$(grep -c 'without an accepted push' $$log) words, the first $$(grep -m 1 -o 'kumara_tb.*' $$log)"; \
	else echo "FAIL the faulty copy failed, but not on the check, see $$log"; status=1; fi; \
	exit $$status
