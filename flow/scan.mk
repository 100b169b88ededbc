# Scan chain flush and four-state simulations of the placed netlist

GATE_DIR       := $(BUILD)/gate
PLACED_NETLIST := $(PNR_DIR)/placed.v
SCAN_CHAINS    := $(PNR_DIR)/scan_chains.txt
XPROP_NETLIST  ?= $(PLACED_NETLIST)
BROKEN_CHAIN   := 2

GATE_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT)/sg13g2_io/verilog/sg13g2_io.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/verilog/$(macro).v) \
	tests/scan/bondpad.v

SCAN_TB  := tests/scan/scan_tb.sv
SCAN_CUT := tests/scan/break_chain.awk
XPROP_TB := tests/xprop/xprop_tb.sv

.PHONY: scan-flush scan-polarity xprop

scan-flush: $(GATE_DIR)/scan_flush.log

xprop: $(GATE_DIR)/xprop.log

# The placement stage writes the chain list together with its DEF.
$(SCAN_CHAINS): $(PNR_DIR)/placed.def ;

# scan flush
$(GATE_DIR)/scan_flush.sha256: $(PLACED_NETLIST) $(SCAN_CHAINS) FORCE
	$(call stamp,$(PLACED_NETLIST) $(SCAN_CHAINS) $(SCAN_TB) $(SCAN_CUT) $(GATE_MODELS),$(GATE_SIM_VERSION) broken=$(BROKEN_CHAIN))

# The flush must pass on the netlist, and fail in exactly one chain on a copy in which that
# chain is cut in the middle, so that a bench which never compares cannot pass.
$(GATE_DIR)/scan_flush.log: $(GATE_DIR)/scan_flush.sha256
	$(call GATE_SIM_RUN,scan_tb,$(GATE_MODELS) $(PLACED_NETLIST) $(SCAN_TB),+chains=$(SCAN_CHAINS)) \
	  > $@.run 2>&1 || { tail -n 20 $@.run; exit 1; }
	awk -v chain=$(BROKEN_CHAIN) -f $(SCAN_CUT) $(SCAN_CHAINS) $(PLACED_NETLIST) > $(GATE_DIR)/broken.v
	@if $(call GATE_SIM_RUN,scan_tb,$(GATE_MODELS) $(GATE_DIR)/broken.v $(SCAN_TB),+chains=$(SCAN_CHAINS)) \
	  > $(GATE_DIR)/scan_broken.log 2>&1; then \
	  echo "the flush passed a netlist with chain $(BROKEN_CHAIN) cut"; exit 1; \
	fi
	@grep -q 'SCAN FAIL: 1 of' $(GATE_DIR)/scan_broken.log && \
	  grep -Eq '^chain $(BROKEN_CHAIN) .* errors [1-9]' $(GATE_DIR)/scan_broken.log || \
	  { echo "the cut in chain $(BROKEN_CHAIN) was not found alone"; tail -n 12 $(GATE_DIR)/scan_broken.log; exit 1; }
	@grep -E '^(chain|SCAN)' $@.run
	@echo "cut chain $(BROKEN_CHAIN): $$(grep -E '^chain $(BROKEN_CHAIN) ' $(GATE_DIR)/scan_broken.log | sed 's/.*errors/errors/')"
	@mv $@.run $@

# A flush cannot see inversions that come in pairs, so each hop of every chain is also traced in
# the netlist. The check must fail on a copy with one chain buffer turned into an inverter.
SCAN_POLARITY := python3 scripts/chain_polarity.py --chains $(SCAN_CHAINS)
SCAN_POLARITY_CASE := tests/cases/chain_buffer_inverted.awk

scan-polarity: $(PLACED_NETLIST) $(SCAN_CHAINS)
	@mkdir -p $(GATE_DIR)
	$(SCAN_POLARITY) --netlist $(PLACED_NETLIST)
	@awk -f $(SCAN_POLARITY_CASE) $(PLACED_NETLIST) $(PLACED_NETLIST) > $(GATE_DIR)/chain_inverted.v
	@if $(SCAN_POLARITY) --netlist $(GATE_DIR)/chain_inverted.v > $(GATE_DIR)/chain_inverted.log 2>&1; then \
	  echo "the polarity check passed a chain with an inverter in it"; exit 1; \
	fi
	@echo "chain buffer made an inverter: $$(tail -n 1 $(GATE_DIR)/chain_inverted.log)"

# four-state run from X
$(GATE_DIR)/xprop.sha256: $(XPROP_NETLIST) FORCE
	$(call stamp,$(XPROP_NETLIST) $(XPROP_TB) $(GATE_MODELS),$(GATE_SIM_VERSION))

$(GATE_DIR)/xprop.log: $(GATE_DIR)/xprop.sha256
	$(call GATE_SIM_RUN,xprop_tb,$(GATE_MODELS) $(XPROP_NETLIST) $(XPROP_TB),) \
	  > $@.run 2>&1 || { tail -n 20 $@.run; exit 1; }
	@grep -E '^(ID|XPROP)' $@.run
	@mv $@.run $@
