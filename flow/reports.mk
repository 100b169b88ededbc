# Layout measurements that sign-off does not make

REPORT_DIR := $(PNR_DIR)/reports
REPORT_ENV := LAYOUT_DIR=$(PNR_DIR) LAYOUT_SDC=$(FUNC_SDC)

# The clock and hold figures are taken on the furthest stage that has been built, with the
# parasitics extracted at that stage where there are any.
REPORT_STAGES := cts groute routed final
REPORT_DEF ?= $(lastword $(PNR_DIR)/placed.def $(wildcard $(foreach stage,$(REPORT_STAGES),$(PNR_DIR)/$(stage).def)))
REPORT_SPEF ?= $(wildcard $(REPORT_DEF:.def=.spef))
CLOCK_CORNERS := slow fast
SPEF_slow ?= $(REPORT_SPEF)
SPEF_fast ?= $(REPORT_SPEF)

# Settings given to these take the place of the defaults before them.
clock_run = env $(REPORT_ENV) CLOCK_DEF=$(REPORT_DEF) $(1) $(REPORT_RUN) scripts/clock_report.tcl
hold_run = env $(REPORT_ENV) HOLD_DEF=$(REPORT_DEF) $(1) $(REPORT_RUN) scripts/hold_share.tcl
utilization_run = env $(REPORT_ENV) UTILIZATION_DEF=$(PNR_DIR)/scan.def $(1) $(REPORT_RUN) scripts/utilization.tcl

.PHONY: clock-report hold-share utilization report-cases

# Both corners are always measured, and the target fails if either misses or leaves no report.
clock-report: $(REPORT_DEF)
	@mkdir -p $(REPORT_DIR)
	@rm -f $(REPORT_DIR)/clock_report.txt $(foreach corner,$(CLOCK_CORNERS),$(REPORT_DIR)/clock_$(corner).txt)
	@status=0; \
	$(foreach corner,$(CLOCK_CORNERS), \
	  $(call clock_run,CLOCK_CORNER=$(corner) CLOCK_SPEF=$(SPEF_$(corner)) CLOCK_REPORT=$(REPORT_DIR)/clock_$(corner).txt) \
	    > $(REPORT_DIR)/clock_$(corner).log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL)' $(REPORT_DIR)/clock_$(corner).log || status=1;) \
	cat $(foreach corner,$(CLOCK_CORNERS),$(REPORT_DIR)/clock_$(corner).txt) > $(REPORT_DIR)/clock_report.txt || status=1; \
	exit $$status

hold-share: $(REPORT_DEF)
	@mkdir -p $(REPORT_DIR)
	@$(call hold_run,HOLD_REPORT=$(REPORT_DIR)/hold_share.txt) > $(REPORT_DIR)/hold_share.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)' $(REPORT_DIR)/hold_share.log; exit $$status

utilization: $(PNR_DIR)/scan.odb $(PNR_DIR)/placed.def
	@mkdir -p $(REPORT_DIR)
	@$(call utilization_run,UTILIZATION_REPORT=$(REPORT_DIR)/utilization.txt) > $(REPORT_DIR)/utilization.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)' $(REPORT_DIR)/utilization.log; exit $$status

# Each measurement must fail on every faulty case of its own, and on inputs that it cannot read.
define expect_failure
if $(1) > $(REPORT_DIR)/case.log 2>&1; then echo "passed a faulty case: $(2)"; exit 1; fi; \
grep -E '^(FAIL|error)' $(REPORT_DIR)/case.log | sed "s|^|$(2): |";
endef

# A case with an Expected line must also fail with that line, since the layout's own misses would
# fail it anyway.
define expect_named_failure
$(call expect_failure,$(1),$(2)) \
expected=$$(sed -n 's/^# Expected: //p' $(2)); \
if [ -n "$$expected" ] && ! grep -q -F -- "$$expected" $(REPORT_DIR)/case.log; then \
  echo "$(2) failed, but not with '$$expected'"; exit 1; \
fi;
endef

report-cases: $(REPORT_DEF) $(PNR_DIR)/scan.odb
	@mkdir -p $(REPORT_DIR)
	@$(foreach case,$(wildcard tests/cases/clock_*.tcl),$(call expect_named_failure,$(call clock_run,REPORT_CASE=$(case)),$(case)))
	@$(call expect_failure,$(call clock_run,CLOCK_CORNER=typical),corner typical)
	@$(call expect_failure,$(call clock_run,CLOCK_DEF=$(REPORT_DIR)/missing.def),missing layout)
	@$(foreach case,$(wildcard tests/cases/sram_*.txt),$(call expect_failure,python3 scripts/sram_internal_delay.py $(SLOW_MACRO_LIBS) < $(case),$(case)))
	@$(foreach case,$(wildcard tests/cases/hold_share_*.tcl),$(call expect_failure,$(call hold_run,REPORT_CASE=$(case)),$(case)))
	@$(foreach case,$(wildcard tests/cases/utilization_*.tcl),$(call expect_failure,$(call utilization_run,REPORT_CASE=$(case)),$(case)))
	@$(call expect_failure,$(call utilization_run,UTILIZATION_DEF=$(REPORT_DEF)),placed layout)
