# Calibration write clears, on the placed and on the final netlist
# The registers that drive the calibration SRAMs' pins, and the two register stages that decide a
# write and give its address and data, may only be cleared by the calibration reset. The check
# must fail on a copy whose write enable register is cleared by the core reset.

CAL_RESET_CHECK := python3 scripts/cal_reset_check.py
CAL_RESET_CASE  := tests/cases/cal_reset_core_clear.py

.PHONY: cal-reset cal-reset-final

# $(call cal_reset,NETLIST,DIR)
define cal_reset
	@mkdir -p $(2)
	$(CAL_RESET_CHECK) --netlist $(1)
	@python3 $(CAL_RESET_CASE) $(1) $(2)/cal_reset_core_clear.v
	@if $(CAL_RESET_CHECK) --netlist $(2)/cal_reset_core_clear.v > $(2)/cal_reset_core_clear.log 2>&1; then \
	  echo "the check passed a write enable register cleared by the core reset"; exit 1; \
	fi
	@echo "write enable on the core reset: $$(grep -m 1 '^FAIL' $(2)/cal_reset_core_clear.log)"
endef

cal-reset: $(PLACED_NETLIST)
	$(call cal_reset,$(PLACED_NETLIST),$(GATE_DIR))

cal-reset-final: $(FINAL_NETLIST)
	$(call cal_reset,$(FINAL_NETLIST),$(FINAL_GATE_DIR))
