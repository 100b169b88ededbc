# Power of the routed layout by kind and by unit, at the typical corner

# The report reads a finished layout and the workload's activity and typical extraction of a
# sign-off run of it, and never rebuilds them. A missing input fails the target. The total is held
# to that run's own figure unless POWER_COMPARE is set empty.
POWER_LAYOUT ?= $(PNR_DIR)
POWER_SIGNOFF_OUT ?= $(BUILD)/signoff/kumara
POWER_ACTIVITY ?= $(POWER_SIGNOFF_OUT)/activity/activity.tcl
POWER_SPEF ?= $(POWER_SIGNOFF_OUT)/parasitics/$(extraction_corner_typ).spef
POWER_COMPARE ?= $(POWER_SIGNOFF_OUT)/report.json
POWER_CASE_DIR := $(REPORT_DIR)/power_cases

# Settings given to this take the place of the defaults before them.
power_run = env POWER_DEF=$(POWER_LAYOUT)/final.def LAYOUT_SDC=$(FUNC_SDC) POWER_SPEF=$(POWER_SPEF) \
	POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_COMPARE=$(POWER_COMPARE) POWER_WORK=$(REPORT_DIR)/power \
	$(1) $(POWER_RUN) scripts/power_report.tcl

.PHONY: power-report power-report-case

power-report:
	@mkdir -p $(REPORT_DIR)
	@rm -f $(REPORT_DIR)/power.txt
	@$(call power_run,POWER_REPORT=$(REPORT_DIR)/power.txt) > $(REPORT_DIR)/power.log 2>&1; status=$$?; \
	  if [ -f $(REPORT_DIR)/power.txt ]; then cat $(REPORT_DIR)/power.txt; else tail -n 20 $(REPORT_DIR)/power.log; fi; \
	  exit $$status

# The report must fail on each planted case of tests/cases, a sed script on the activity file,
# with the message on the case's Expected line, and without an activity file.
POWER_CASES := $(wildcard tests/cases/power_*.sed)

power-report-case:
	@mkdir -p $(POWER_CASE_DIR)
	@for case in $(POWER_CASES); do \
	  activity=$(POWER_CASE_DIR)/$$(basename $$case .sed).tcl; \
	  sed -f $$case $(POWER_ACTIVITY) > $$activity || exit 1; \
	  if $(call power_run,POWER_ACTIVITY=$$activity) > $(POWER_CASE_DIR)/case.log 2>&1; then \
	    echo "the power report passed the faulty case $$case"; exit 1; \
	  fi; \
	  expected=$$(sed -n 's/^# Expected: //p' $$case); \
	  if [ -z "$$expected" ] || ! grep -q -F -- "$$expected" $(POWER_CASE_DIR)/case.log; then \
	    echo "$$case failed, but not with '$$expected':"; grep -E '^(FAIL|Error)' $(POWER_CASE_DIR)/case.log; exit 1; \
	  fi; \
	  echo "$$case: $$(grep -m 1 -F -- "$$expected" $(POWER_CASE_DIR)/case.log)"; \
	done
	@if $(call power_run,POWER_ACTIVITY=$(POWER_CASE_DIR)/missing.tcl) > $(POWER_CASE_DIR)/case.log 2>&1; then \
	  echo "the power report passed without an activity file"; exit 1; \
	fi; echo "missing activity file: $$(grep -m 1 '^FAIL' $(POWER_CASE_DIR)/case.log)"
