# Overload runs: the testbench with the output held, and link FIFO occupancy in every run.
# They reach inside the design, which the sign-off testbench may not, so they run apart from it.

OVERLOAD_DIR   := $(BUILD)/overload
OVERLOAD_TB    := $(OVERLOAD_DIR)/tb
BENCH_DIR      := $(SRC_DIR)/tb
BENCH_RUNS     := $(shell python3 -c "import json; print(' '.join(a.replace(' ', ',') for a in json.load(open('design.json'))['bench']['plusargs']))")
STALL_EVENTS   := 30 100
OVERLOAD_FILES = $(GATE_MODELS) $(addprefix $(SRC_DIR)/,$(DESIGN_FILES)) $(SRC_DIR)/model/kumara_model_pkg.sv \
	$(foreach name,$(BENCH_NAMES),$(OVERLOAD_TB)/$(name).sv) tests/overload/fifo_watch.sv

.PHONY: overload

# Each run must end in BENCH PASS, and no link FIFO may overflow.
overload: sources
	@rm -rf $(OVERLOAD_DIR) && mkdir -p $(OVERLOAD_DIR)
	python3 tests/overload/make_stall_bench.py $(BENCH_DIR) $(OVERLOAD_TB)
	@status=0; \
	for held in $(STALL_EVENTS); do \
	  log=$(OVERLOAD_DIR)/stall_$$held.log; \
	  $(call GATE_SIM_RUN,kumara_tb,$(OVERLOAD_FILES),+test=stall +stall_events=$$held +period_ns=7.5) > $$log 2>&1 || status=1; \
	  grep -q "^BENCH PASS" $$log || { echo "FAIL stall of $$held triggers, see $$log"; status=1; }; \
	  grep -h "refused\|QUEUE peak" $$log | sed "s/^/stall $$held: /"; \
	done; \
	for run in $(BENCH_RUNS); do \
	  log=$(OVERLOAD_DIR)/$$run.log; \
	  $(call GATE_SIM_RUN,kumara_tb,$(OVERLOAD_FILES),$$(echo $$run | tr , ' ') +period_ns=7.5) > $$log 2>&1 || status=1; \
	  grep -q "^BENCH PASS" $$log || { echo "FAIL $$run, see $$log"; status=1; }; \
	  if grep -q "FIFOWATCH.*overflow 1" $$log; then echo "FAIL $$run: a link FIFO overflowed"; status=1; fi; \
	  grep -h "^FIFOWATCH" $$log | sed "s/^FIFOWATCH kumara_tb.dut.u_core./$$run /; s/.u_fifo_watch//"; \
	done; \
	exit $$status
