# Equivalence of the layout's netlist with the RTL (eqcheck), included by the top Makefile

LEC_DIR     := $(BUILD)/lec
LEC_NETLIST ?= $(PNR_DIR)/placed.v
LEC_SYN_NETLIST ?= $(SYN_NETLIST)
LEC_RTL ?= $(RTL)
LEC_THREADS := 4
LEC_WALL_S  := 120
LEC_FAULT   := tests/cases/lec_swap_gate.awk

# The RTL is proved against the synthesized netlist with the stages of synthesis as hints, and
# that netlist against the layout's flop by flop. Straight from the RTL to the layout netlist the
# stages no longer fit, and the proof ran out of its budget.
LEC_STAGE_RUN = env TOP=$(TOP) NUM_ENGINES=$(NUM_ENGINES) SYN_DIR=$(LEC_DIR)/syn SYN_SDC=$(FUNC_SDC) \
	SYN_LIBS="$(SLOW_LIBS)" SYN_MACRO_LIBS="$(SLOW_MACRO_LIBS)" SYN_LEFS="$(KIT_LEFS)" \
	RTL_FILES="$(LEC_RTL)" SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_SCRIPT=$(SYNTH_SCRIPT) \
	CLOCK_GATE_CELL="$(CLOCK_GATE_CELL)" CLOCK_GATE_MIN_BITS=$(CLOCK_GATE_MIN_BITS) \
	$(SYNTH) tools/lec_stages.tcl

LEC_REF = $(SYNTH) ref --top $(TOP) -G NUM_ENGINES=$(NUM_ENGINES) --threads $(LEC_THREADS) \
	$(addprefix --lib ,$(STD_LIB_SLOW) $(IO_LIB_SLOW) $(SLOW_MACRO_LIBS)) \
	--findings $(LEC_DIR)/in/findings.txt -o $(LEC_DIR)/in/ref.v $(LEC_RTL)

# eqcheck takes a cell marked as a pad for a black box, so a constant on the scan_en port would
# stop at its pad and leave the scan flops free. The copy of the pad Liberty drops that mark.
LEC_LIBERTY := $(STD_LIB_SLOW) in/pads.lib $(SLOW_MACRO_LIBS)

# A final netlist also holds the bond pads, layout cells with one pin and no logic, which the
# copy that is proved leaves out.
#
# The scan lockup latches have no partner in the synthesized netlist, and flop by flop none may
# stay unpaired. They feed scan data pins alone, which scan_en held low never selects, so the
# copy that is proved goes without them and those pins are tied low.
LEC_LOCKUPS := tools/lec_lockups.awk

# $(call lec_job,TEMPLATE,NAME)
lec_job = sed -e 's|@TOP@|$(TOP)|g' -e 's|@NAME@|$(2)|g' -e 's|@THREADS@|$(LEC_THREADS)|' \
	-e 's|@WALL@|$(LEC_WALL_S)|' -e "s|@LIBERTY@|$$(echo $(LEC_LIBERTY) | sed 's/ /, /g')|" \
	$(1) > $(LEC_DIR)/$(2).yaml

# $(call lec_run,NAME) runs the job in the real folder, as eqcheck refuses a path through a link,
# and leaves its exit code in status.
define lec_run
cd "$$(realpath $(LEC_DIR))" && { $(LEC) --config $(1).yaml > $(1).out 2>&1; status=$$?; \
  points=$$(sed -n 's/.*"compare_points_compared":\([0-9]*\).*/\1/p' $(1).json); \
  registers=$$(sed -n 's/.*"stores":\[\([0-9]*\),\([0-9]*\)\].*/\1 and \2/p' $(1).json); \
  seconds=$$(sed -n 's/.*"resources":{"wall_s":\([0-9.]*\).*/\1/p' $(1).json); \
  echo "$(1): exit $$status, $$points points compared, $$registers registers, $$seconds s"; \
  grep -h -m 1 'Verdict' $(1).out | sed 's/^.*Verdict/  Verdict/'; }
endef

.PHONY: lec

# Only exit 0 passes. The faulty copy must end in exit 1, a difference, so that a check which
# cannot see a swapped gate fails too.
lec: $(LEC_SYN_NETLIST) $(LEC_NETLIST)
	rm -rf $(LEC_DIR)
	mkdir -p $(LEC_DIR)/in

	$(LEC_STAGE_RUN) > $(LEC_DIR)/stages.log 2>&1 || { tail -n 30 $(LEC_DIR)/stages.log; exit 1; }
	@cmp -s $(LEC_DIR)/syn/$(TOP).v $(LEC_SYN_NETLIST) || { echo "the stage run did not rebuild $(LEC_SYN_NETLIST)"; exit 1; }
	$(LEC_REF) > $(LEC_DIR)/ref.log 2>&1 || { tail -n 30 $(LEC_DIR)/ref.log; exit 1; }
	@grep -E '^(x|z|undriven|latch) ' $(LEC_DIR)/in/findings.txt | sed 's/^/RTL finding: /' || true
	sed '/^[[:space:]]*pad_cell[[:space:]]*:[[:space:]]*true[[:space:]]*;/d' $(IO_LIB_SLOW) > $(LEC_DIR)/in/pads.lib
	cp $(LEC_SYN_NETLIST) $(LEC_DIR)/in/synthesized.v
	awk -f $(LEC_LOCKUPS) $(LEC_NETLIST) $(LEC_NETLIST) | sed '/^ *bondpad_70x70 /d' > $(LEC_DIR)/in/layout.v
	awk -f $(LEC_FAULT) $(LEC_DIR)/in/layout.v > $(LEC_DIR)/in/faulty.v

	$(call lec_job,tools/lec_rtl.yaml,rtl)
	$(call lec_job,tools/lec_layout.yaml,layout)
	$(call lec_job,tools/lec_layout.yaml,faulty)

	@$(call lec_run,rtl); [ $$status -eq 0 ]
	@$(call lec_run,layout); [ $$status -eq 0 ]
	@$(call lec_run,faulty); \
	  if [ $$status -eq 0 ]; then echo "the check passed a netlist with a swapped gate"; exit 1; fi; \
	  if [ $$status -ne 1 ]; then echo "the check found no difference in the faulty netlist"; exit 1; fi; \
	  grep -h -m 1 'suspect' faulty.out | sed 's/^.*diagnosis:/ /'
