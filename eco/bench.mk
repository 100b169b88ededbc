# Frame identity of revision 1 with release 1.0, and the long restart interval run

IDENTITY_DIR    := $(ECO_DIR)/identity
IDENTITY_MODELS := $(KIT_CELL_MODELS) $(KIT)/sg13g2_io/verilog/sg13g2_io.v $(SRAM_MODELS)
BENCH_FILES     := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
RELEASE_BENCH   := $(IDENTITY_MODELS) $(DESIGN_FILES) $(BENCH_FILES) tests/identity/frame_dump.sv
PATCHED_BENCH   := $(IDENTITY_MODELS) $(addprefix $(ECO_SRC)/,$(DESIGN_FILES) $(BENCH_FILES)) tests/identity/frame_dump.sv

include tools/eco_bench.mk

.PHONY: eco-bench-compare eco-bench-compare-case eco-bench-long

# $(call identity_run,NAME,FILES,PLUSARGS) leaves NAME.log and the frame words with their cycles in NAME.frames
define identity_run
	@mkdir -p $(IDENTITY_DIR)
	$(call ECO_BENCH_RUN,$(2),$(3)) > $(IDENTITY_DIR)/$(1).log 2>&1 || { tail -n 20 $(IDENTITY_DIR)/$(1).log; exit 1; }
	@grep -q '^BENCH PASS' $(IDENTITY_DIR)/$(1).log || { echo "$(1): no BENCH PASS"; exit 1; }
	@grep '^FRAME_WORD ' $(IDENTITY_DIR)/$(1).log > $(IDENTITY_DIR)/$(1).frames || { echo "$(1): no frame words"; exit 1; }
	@echo "$(1): $$(wc -l < $(IDENTITY_DIR)/$(1).frames) frame words"
endef

# The workload without a RESTART write, and with writes of INTERVAL 1 and NOW 0 in mid traffic, must give
# the release's frame words in the same cycles
eco-bench-compare: $(ECO_SRC)/applied
	$(call identity_run,release,$(RELEASE_BENCH),+test=workload)
	$(call identity_run,patched,$(PATCHED_BENCH),+test=workload)
	$(call identity_run,patched_writes,$(PATCHED_BENCH),+test=workload +interval_writes)
	cmp $(IDENTITY_DIR)/release.frames $(IDENTITY_DIR)/patched.frames
	cmp $(IDENTITY_DIR)/release.frames $(IDENTITY_DIR)/patched_writes.frames
	@echo "frame words identical to release 1.0"

# The compare must fail on a run that moves the restart marks (INTERVAL 16 written in mid traffic)
eco-bench-compare-case: $(ECO_SRC)/applied
	$(call identity_run,release,$(RELEASE_BENCH),+test=workload)
	$(call identity_run,patched_interval16,$(PATCHED_BENCH),+test=workload +restart_interval=0)
	@if cmp $(IDENTITY_DIR)/release.frames $(IDENTITY_DIR)/patched_interval16.frames; then \
	  echo "the compare did not see the moved restart marks"; exit 1; \
	else \
	  diff $(IDENTITY_DIR)/release.frames $(IDENTITY_DIR)/patched_interval16.frames | head -n 6; \
	  echo "the compare fails on the moved restart marks, as it must"; \
	fi

# INTERVAL 1,024, which takes over 1,300 events and stays out of the sign-off bench for its time limit
eco-bench-long: $(ECO_SRC)/applied
	$(call identity_run,restart_interval_long,$(PATCHED_BENCH),+test=restart_intervals +seed=8 +interval_long)
