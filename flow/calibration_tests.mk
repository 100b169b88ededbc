# Calibration sharing and overrun count tests of revision 4, on the revised sources of the chip and
# of the derivative, whose sign-off bench list is fixed. Each test must pass there and fail on a
# copy of the same sources without the revision 4 RTL and model patches, whose chip reads revision 3.

CAL_TESTS_DIR  := $(BUILD)/calibration_tests
CAL_TESTS      := +test=cal_sharing,+seed=13 +test=overrun_count,+seed=14
CAL_TESTS_MEND := eco/revision4_rtl.patch eco/revision4_model.patch

cal_tests_files = $(GATE_MODELS) $(addprefix $(1)/,$(DESIGN_FILES)) $(1)/model/kumara_model_pkg.sv \
	$(foreach name,$(BENCH_NAMES),$(1)/tb/$(name).sv)

# $(call cal_tests_unmended,PATCHES,FOLDER) copies the sources with every patch but the mend.
define cal_tests_unmended
rm -rf $(2) && mkdir -p $(2) && cp -r rtl tb model $(2)/ && \
for patch in $(filter-out $(CAL_TESTS_MEND),$(1)); do \
  patch -p1 -s -d $(2) --batch --forward --no-backup-if-mismatch -r - < $$patch || exit 1; \
done
endef

.PHONY: calibration-tests

calibration-tests: sources two-engines-sources
	@rm -rf $(CAL_TESTS_DIR) && mkdir -p $(CAL_TESTS_DIR)
	@$(call cal_tests_unmended,$(SRC_PATCHES),$(CAL_TESTS_DIR)/one_engine_revision3)
	@$(call cal_tests_unmended,$(TWO_PATCHES),$(CAL_TESTS_DIR)/two_engines_revision3)
	@status=0; \
	for pair in one_engine:$(SRC_DIR) two_engines:$(TWO_SRC); do \
	  name=$${pair%%:*}; source=$${pair#*:}; unmended=$(CAL_TESTS_DIR)/$${name}_revision3; \
	  for run in $(CAL_TESTS); do \
	    log=$(CAL_TESTS_DIR)/$$name.$$run.log; \
	    $(call GATE_SIM_RUN,kumara_tb,$(call cal_tests_files,$$source),$$(echo $$run | tr , ' ') +period_ns=7.5) > $$log 2>&1; \
	    if [ $$? -eq 0 ] && grep -q '^BENCH PASS' $$log; then echo "pass $$name $$run"; \
	    else echo "FAIL $$name $$run, see $$log"; status=1; fi; \
	    log=$$unmended.$$run.log; \
	    if $(call GATE_SIM_RUN,kumara_tb,$(call cal_tests_files,$$unmended),$$(echo $$run | tr , ' ') +period_ns=7.5) > $$log 2>&1 \
	      && grep -q '^BENCH PASS' $$log; then \
	      echo "FAIL $$name $$run passed the sources without the revision 4 patches"; status=1; \
	    elif grep -q '^ERROR: .*ID register' $$log; then \
	      echo "FAIL $$name $$run without the revision 4 patches failed on the ID register, see $$log"; status=1; \
	    else echo "$$name $$run without the mend: $$(grep -m 1 '^ERROR: ' $$log | sed 's/^ERROR: [^ ]*: //' | cut -c1-160)"; fi; \
	  done; \
	done; \
	exit $$status
