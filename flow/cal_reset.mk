# Calibration write clears, on the placed and on the final netlist
# The registers that drive the calibration SRAMs' pins, and the two register stages behind them that
# decide a write and give its address and data, may only be cleared by the calibration reset or not
# at all. The check must fail on a copy whose write enable register, and on one whose SPI address
# copy, is cleared by the core reset.

CAL_RESET_CHECK := python3 scripts/cal_reset_check.py
CAL_RESET_CASE  := tests/cases/cal_reset_core_clear.py
CAL_RESET_PLANTS := u_core.u_cal0.ram_we u_core.u_spi.core_addr[3]

.PHONY: cal-reset cal-reset-final

# $(call cal_reset,NETLIST,DIR)
define cal_reset
	@mkdir -p $(2)
	$(CAL_RESET_CHECK) --netlist $(1)
	@for register in $(CAL_RESET_PLANTS); do \
	  copy=$(2)/cal_reset_core_clear_$$(echo $$register | tr -c 'a-z0-9\n' _); \
	  python3 $(CAL_RESET_CASE) $(1) $$copy.v $$register > $$copy.log || exit 1; \
	  if $(CAL_RESET_CHECK) --netlist $$copy.v >> $$copy.log 2>&1; then \
	    echo "the check passed $$register cleared by the core reset"; exit 1; \
	  fi; \
	  echo "$$register on the core reset: $$(grep -m 1 '^FAIL' $$copy.log)"; \
	done
endef

cal-reset: $(PLACED_NETLIST)
	$(call cal_reset,$(PLACED_NETLIST),$(GATE_DIR))

cal-reset-final: $(FINAL_NETLIST)
	$(call cal_reset,$(FINAL_NETLIST),$(FINAL_GATE_DIR))
