# Scan chain flush, chain polarity and four-state runs, on the placed and on the final netlist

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

GATE_WATCH := tests/scan/clock_gate_watch.sv
SCAN_TB    := $(GATE_WATCH) tests/scan/scan_tb.sv
SCAN_CUT   := tests/scan/break_chain.awk
XPROP_TB   := $(GATE_WATCH) tests/xprop/xprop_tb.sv
GATE_TIED  := tests/cases/clock_gate_pin_tied.awk

# The final netlist adds the clock tree, hold and repair buffers, and fill, decap and antenna
# cells to the placed one. Its chains are read from its own connections, not from the list that
# the stitcher wrote at placement.
FINAL_NETLIST  ?= $(PNR_DIR)/final.v
FINAL_GATE_DIR := $(GATE_DIR)/final
FINAL_CHAINS   := $(FINAL_GATE_DIR)/scan_chains.txt

PLACED_GATE_CHECKS := scan-flush scan-polarity xprop cal-reset
FINAL_GATE_CHECKS  := scan-flush-final scan-polarity-final xprop-final cal-reset-final

.PHONY: $(PLACED_GATE_CHECKS) $(FINAL_GATE_CHECKS)

scan-flush: $(GATE_DIR)/scan_flush.log

scan-flush-final: $(FINAL_GATE_DIR)/scan_flush.log

xprop: $(GATE_DIR)/xprop.log

xprop-final: $(FINAL_GATE_DIR)/xprop.log

# The placement stage writes the chain list together with its DEF.
$(PNR_DIR)/scan_chains.txt: $(PNR_DIR)/placed.def ;

# chains of the final netlist
SCAN_CHAINS_READ := python3 scripts/scan_chains.py

$(FINAL_GATE_DIR)/chains.sha256: $(FINAL_NETLIST) FORCE
	$(call stamp,$(FINAL_NETLIST) scripts/scan_chains.py scripts/chain_polarity.py,)

$(FINAL_CHAINS): $(FINAL_GATE_DIR)/chains.sha256
	$(SCAN_CHAINS_READ) --netlist $(FINAL_NETLIST) --out $@

# clock gates of a netlist, found by cell type
gate_count = $$(grep -cE '^ *sg13g2_s?lgcp_' $(1))

# scan flush
# $(call scan_flush,NETLIST,CHAINS,DIR)
# The flush must pass on the netlist, and fail in exactly one chain on a copy in which that chain
# is cut in the middle, so that a bench which never compares cannot pass. It must also fail on a
# copy in which the scan enable of one clock gate is tied low, which shows that scan_en alone
# opens every gate in shift.
define scan_flush
	$(call GATE_SIM_RUN,scan_tb,$(GATE_MODELS) $(1) $(SCAN_TB),+chains=$(2)) \
	  > $(3)/scan_flush.log.run 2>&1 || { tail -n 20 $(3)/scan_flush.log.run; exit 1; }
	@grep -q "^clock gates $(call gate_count,$(1))," $(3)/scan_flush.log.run || \
	  { echo "the bench did not watch the $(call gate_count,$(1)) clock gates of $(1)"; exit 1; }
	awk -v chain=$(BROKEN_CHAIN) -f $(SCAN_CUT) $(2) $(1) > $(3)/broken.v
	@if $(call GATE_SIM_RUN,scan_tb,$(GATE_MODELS) $(3)/broken.v $(SCAN_TB),+chains=$(2)) \
	  > $(3)/scan_broken.log 2>&1; then \
	  echo "the flush passed a netlist with chain $(BROKEN_CHAIN) cut"; exit 1; \
	fi
	@grep -q 'SCAN FAIL: 1 of' $(3)/scan_broken.log && \
	  grep -Eq '^chain $(BROKEN_CHAIN) .* errors [1-9]' $(3)/scan_broken.log || \
	  { echo "the cut in chain $(BROKEN_CHAIN) was not found alone"; tail -n 12 $(3)/scan_broken.log; exit 1; }
	awk -v pin=SCE -v value="1'b0" -f $(GATE_TIED) $(1) > $(3)/gate_shut.v
	@if $(call GATE_SIM_RUN,scan_tb,$(GATE_MODELS) $(3)/gate_shut.v $(SCAN_TB),+chains=$(2)) \
	  > $(3)/scan_gate_shut.log 2>&1; then \
	  echo "the flush passed a netlist with the scan enable of a clock gate tied low"; exit 1; \
	fi
	@grep -q 'shut in shift' $(3)/scan_gate_shut.log || \
	  { echo "the gate with its scan enable tied low was not found"; tail -n 12 $(3)/scan_gate_shut.log; exit 1; }
	@grep -E '^(chain|clock gates|SCAN)' $(3)/scan_flush.log.run
	@echo "cut chain $(BROKEN_CHAIN): $$(grep -E '^chain $(BROKEN_CHAIN) ' $(3)/scan_broken.log | sed 's/.*errors/errors/')"
	@echo "scan enable of a clock gate tied low: $$(grep -m 1 'shut in shift' $(3)/scan_gate_shut.log)"
	@mv $(3)/scan_flush.log.run $(3)/scan_flush.log
endef

SCAN_FILES := $(SCAN_TB) $(SCAN_CUT) $(GATE_TIED) $(GATE_MODELS)

$(GATE_DIR)/scan_flush.sha256: $(PLACED_NETLIST) $(SCAN_CHAINS) FORCE
	$(call stamp,$(PLACED_NETLIST) $(SCAN_CHAINS) $(SCAN_FILES),$(GATE_SIM_VERSION) broken=$(BROKEN_CHAIN))

$(GATE_DIR)/scan_flush.log: $(GATE_DIR)/scan_flush.sha256
	$(call scan_flush,$(PLACED_NETLIST),$(SCAN_CHAINS),$(GATE_DIR))

$(FINAL_GATE_DIR)/scan_flush.sha256: $(FINAL_CHAINS) FORCE
	$(call stamp,$(FINAL_NETLIST) $(FINAL_CHAINS) $(SCAN_FILES),$(GATE_SIM_VERSION) broken=$(BROKEN_CHAIN))

$(FINAL_GATE_DIR)/scan_flush.log: $(FINAL_GATE_DIR)/scan_flush.sha256
	$(call scan_flush,$(FINAL_NETLIST),$(FINAL_CHAINS),$(FINAL_GATE_DIR))

# chain polarity
# $(call scan_polarity,NETLIST,CHAINS,DIR)
# A flush cannot see inversions that come in pairs, so each hop of every chain is also traced in
# the netlist. The check must fail on a copy with one chain buffer turned into an inverter.
SCAN_POLARITY := python3 scripts/chain_polarity.py
SCAN_POLARITY_CASE := tests/cases/chain_buffer_inverted.awk

define scan_polarity
	@mkdir -p $(3)
	$(SCAN_POLARITY) --chains $(2) --netlist $(1)
	@awk -f $(SCAN_POLARITY_CASE) $(1) $(1) > $(3)/chain_inverted.v
	@if $(SCAN_POLARITY) --chains $(2) --netlist $(3)/chain_inverted.v > $(3)/chain_inverted.log 2>&1; then \
	  echo "the polarity check passed a chain with an inverter in it"; exit 1; \
	fi
	@echo "chain buffer made an inverter: $$(tail -n 1 $(3)/chain_inverted.log)"
endef

scan-polarity: $(PLACED_NETLIST) $(SCAN_CHAINS)
	$(call scan_polarity,$(PLACED_NETLIST),$(SCAN_CHAINS),$(GATE_DIR))

# The chains read from the final netlist must be those of the stitcher's list, which goes to the
# tester, line for line. The comparison must fail on a copy of that list with two neighbouring
# flops swapped.
CHAIN_LIST_CASE := tests/cases/chain_list_swapped.awk

scan-polarity-final: $(FINAL_CHAINS) $(SCAN_CHAINS)
	$(SCAN_CHAINS_READ) --netlist $(FINAL_NETLIST) --compare $(SCAN_CHAINS)
	@awk -v chain=0 -v position=10 -f $(CHAIN_LIST_CASE) $(SCAN_CHAINS) > $(FINAL_GATE_DIR)/chains_swapped.txt
	@if $(SCAN_CHAINS_READ) --netlist $(FINAL_NETLIST) --compare $(FINAL_GATE_DIR)/chains_swapped.txt \
	  > $(FINAL_GATE_DIR)/chains_swapped.log 2>&1; then \
	  echo "the comparison passed a chain list with two flops swapped"; exit 1; \
	fi
	@echo "two flops swapped in the chain list: $$(tail -n 1 $(FINAL_GATE_DIR)/chains_swapped.log)"
	$(call scan_polarity,$(FINAL_NETLIST),$(FINAL_CHAINS),$(FINAL_GATE_DIR))

# four-state run from X
# $(call xprop_run,NETLIST,DIR)
# The run must pass on the netlist and fail on a copy in which the enable of one clock gate is
# unknown, which only the watch on the gates sees at once.
define xprop_run
	$(call GATE_SIM_RUN,xprop_tb,$(GATE_MODELS) $(1) $(XPROP_TB),) \
	  > $(2)/xprop.log.run 2>&1 || { tail -n 20 $(2)/xprop.log.run; exit 1; }
	@grep -q "^clock gates $(call gate_count,$(1))," $(2)/xprop.log.run || \
	  { echo "the bench did not watch the $(call gate_count,$(1)) clock gates of $(1)"; exit 1; }
	awk -v pin=GATE -v value="1'bx" -f $(GATE_TIED) $(1) > $(2)/gate_unknown.v
	@if $(call GATE_SIM_RUN,xprop_tb,$(GATE_MODELS) $(2)/gate_unknown.v $(XPROP_TB),) \
	  > $(2)/xprop_gate_unknown.log 2>&1; then \
	  echo "the four-state run passed a netlist with the enable of a clock gate unknown"; exit 1; \
	fi
	@grep -q 'clock gate .* unknown, latch' $(2)/xprop_gate_unknown.log || \
	  { echo "the gate with an unknown enable was not found"; tail -n 12 $(2)/xprop_gate_unknown.log; exit 1; }
	@grep -E '^(ID|clock gates|XPROP)' $(2)/xprop.log.run
	@echo "enable of a clock gate unknown: $$(grep -m 1 'clock gate .* unknown, latch' $(2)/xprop_gate_unknown.log)"
	@mv $(2)/xprop.log.run $(2)/xprop.log
endef

XPROP_FILES := $(XPROP_TB) $(GATE_TIED) $(GATE_MODELS)

$(GATE_DIR)/xprop.sha256: $(XPROP_NETLIST) FORCE
	$(call stamp,$(XPROP_NETLIST) $(XPROP_FILES),$(GATE_SIM_VERSION))

$(GATE_DIR)/xprop.log: $(GATE_DIR)/xprop.sha256
	$(call xprop_run,$(XPROP_NETLIST),$(GATE_DIR))

$(FINAL_GATE_DIR)/xprop.sha256: $(FINAL_NETLIST) FORCE
	$(call stamp,$(FINAL_NETLIST) $(XPROP_FILES),$(GATE_SIM_VERSION))

$(FINAL_GATE_DIR)/xprop.log: $(FINAL_GATE_DIR)/xprop.sha256
	$(call xprop_run,$(FINAL_NETLIST),$(FINAL_GATE_DIR))

# timed flush
# The simulator settles every clock net before a flop takes its new value, so the zero-delay runs
# above do not race through the clock tree. This run takes the kit's delays at one corner from an
# SDF file written with the sign-off extraction, for a layout whose clock tree or hold repair is
# in doubt. It is not one of the sign-off checks. The fast corner takes the short delays, where a
# shift path would race its clock.
TIMED_CORNER ?= fast
TIMED_DB     ?= $(PNR_DIR)/final.odb
TIMED_SPEF   ?= $(BUILD)/signoff/kumara/parasitics/$(extraction_corner_$(TIMED_CORNER)).spef
TIMED_DIR    := $(FINAL_GATE_DIR)/timed_$(TIMED_CORNER)
TIMED_SDF    := $(TIMED_DIR)/final.sdf
timed_delays_slow := max
timed_delays_fast := min

# $(call timed_flush,NETLIST,LOG)
timed_flush = $(call GATE_SIM_TIMED_RUN,scan_tb,$(GATE_MODELS) $(1) $(SCAN_TB),+chains=$(FINAL_CHAINS),$(TIMED_SDF),$(timed_delays_$(TIMED_CORNER)),scan_tb.dut,$(basename $(2))_checks.txt) > $(2) 2>&1

.PHONY: scan-flush-timed

# Timing checks that fire before the first shift edge at 20 ns come from the clock tree leaving X
# at time 0, so only later ones count.
scan-flush-timed: $(FINAL_CHAINS)
	@mkdir -p $(TIMED_DIR)
	env LAYOUT_DIR=$(PNR_DIR) SDF_CORNER=$(TIMED_CORNER) SDF_DB=$(TIMED_DB) SDF_SPEF=$(TIMED_SPEF) SDF_OUT=$(TIMED_SDF) \
	  $(REPORT_RUN) scripts/write_sdf.tcl > $(TIMED_DIR)/sdf.log 2>&1 || { tail -n 20 $(TIMED_DIR)/sdf.log; exit 1; }
	$(call timed_flush,$(FINAL_NETLIST),$(TIMED_DIR)/scan_flush.log) || { tail -n 20 $(TIMED_DIR)/scan_flush.log; exit 1; }
	awk -v chain=$(BROKEN_CHAIN) -f $(SCAN_CUT) $(FINAL_CHAINS) $(FINAL_NETLIST) > $(TIMED_DIR)/broken.v
	@if $(call timed_flush,$(TIMED_DIR)/broken.v,$(TIMED_DIR)/scan_broken.log); then \
	  echo "the timed flush passed a netlist with chain $(BROKEN_CHAIN) cut"; exit 1; \
	fi
	@grep -q 'SCAN FAIL: 1 of' $(TIMED_DIR)/scan_broken.log || \
	  { echo "the cut in chain $(BROKEN_CHAIN) was not found alone"; tail -n 12 $(TIMED_DIR)/scan_broken.log; exit 1; }
	@grep -E '^\[sdf\]' $(TIMED_DIR)/scan_flush.log | cut -c 1-160
	@grep -E '^(chain|clock gates|SCAN)' $(TIMED_DIR)/scan_flush.log
	@echo "cut chain $(BROKEN_CHAIN): $$(grep -E '^chain $(BROKEN_CHAIN) ' $(TIMED_DIR)/scan_broken.log | sed 's/.*errors/errors/')"
	@awk -F '\t' 'NR > 1 { print ($$1 < 20000 ? "before the first shift edge: " : "in shift: ") $$0 }' \
	  $(TIMED_DIR)/scan_flush_checks.txt
	@late=$$(awk -F '\t' 'NR > 1 && $$1 >= 20000' $(TIMED_DIR)/scan_flush_checks.txt | wc -l); \
	  if [ $$late -ne 0 ]; then echo "FAIL $$late timing checks fired in shift"; exit 1; fi
