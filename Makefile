# Kumara-SCC build

TOP         := kumara_chip
NUM_ENGINES ?= 1
BUILD       := build
SIGNOFF     := signoff
CONFIG      := signoff/kumara.toml

# kit views at the slow corner
KIT    := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

STD_LIB_SLOW    := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
IO_LIB_SLOW     := $(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
SLOW_LIBS       := $(STD_LIB_SLOW) $(IO_LIB_SLOW)
SLOW_MACRO_LIBS := $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
KIT_LEFS := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef \
	$(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(KIT)/sg13g2_io/lef/sg13g2_io.lef \
	$(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)

# design, from the revised sources
include flow/sources.mk
RTL       := $(sort $(addprefix $(SRC_DIR)/,$(DESIGN_FILES)))
FUNC_SDC  := constraints/kumara_func.sdc
SHIFT_SDC := constraints/kumara_shift.sdc

SYN_DIR     := $(BUILD)/syn
SYN_NETLIST := $(SYN_DIR)/$(TOP).v

include tools/tools.mk
include flow/flow.mk
include flow/scan.mk
include flow/overload.mk
include flow/mutants.mk
include flow/backend.mk
include flow/reports.mk
include flow/pads.mk
include flow/handoff.mk
include flow/power.mk
include flow/antenna.mk
include tools/lec.mk
include two_engines/two_engines.mk
include flow/lane_reset.mk
include flow/fifo_check.mk
include flow/cal_reset.mk
include flow/calibration_tests.mk
include flow/topmetal2_rule.mk

.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:
.PHONY: synth rtl-lint validate signoff-design signoff signoff-record ci readme-image clean FORCE

# The stamp of a stage is rewritten only when the hash of its inputs or its settings changes,
# so a stage is redone on new content and never on a file date alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# synthesis
synth: $(SYN_NETLIST)

$(SYN_DIR)/inputs.sha256: $(SRC_DIR)/applied FORCE
	$(call stamp,$(RTL) $(FUNC_SDC) $(SYNTH_SCRIPT) $(SLOW_LIBS) $(SLOW_MACRO_LIBS) $(KIT_LEFS),$(SYNTH_VERSION) NUM_ENGINES=$(NUM_ENGINES)$(if $(CLOCK_GATE_CELL), gates=$(CLOCK_GATE_CELL):$(CLOCK_GATE_MIN_BITS)))

$(SYN_NETLIST): $(SYN_DIR)/inputs.sha256
	$(SYNTH_RUN) > $(SYN_DIR)/synth.log 2>&1 || { tail -n 30 $(SYN_DIR)/synth.log; exit 1; }
	cp $(SYN_DIR)/cells.rpt $(SYN_DIR)/cells_engines$(NUM_ENGINES).rpt
	@cat $(SYN_DIR)/cells.rpt

rtl-lint: sources
	@mkdir -p $(LINT_DIR)
	$(LINT_PADS)
	$(RTL_LINT)

# sign-off
validate:
	$(SIGNOFF) validate $(CONFIG)

signoff-design: sources
	$(SIGNOFF) run $(CONFIG) --only lock,design

# The sign-off command judges the final layout; the project's own scripts measure the targets
# that it does not. Every one runs, and make fails if any of them fails.
OWN_CHECKS := clock-report hold-share utilization $(PLACED_GATE_CHECKS) $(FINAL_GATE_CHECKS) check-pads

# The levels run in two lanes side by side, the chip with one engine in one and the derivative in
# the other, so that no more than two sign-off runs share the machine. Each lane writes its log
# under $(SIGNOFF_LOGS) and prints it when it ends.
SIGNOFF_LOGS := $(BUILD)/signoff/lanes
SIGNOFF_LANES ?= 2

.PHONY: signoff-released signoff-derivative

signoff:
	@status=0; \
	$(MAKE) --no-print-directory -k -j$(SIGNOFF_LANES) signoff-released signoff-derivative || status=1; \
	$(MAKE) --no-print-directory lane-reset-check || status=1; \
	$(MAKE) --no-print-directory fifo-storage-check || status=1; \
	$(MAKE) --no-print-directory calibration-tests || status=1; \
	exit $$status

signoff-released:
	@mkdir -p $(SIGNOFF_LOGS)
	@status=0; \
	{ $(MAKE) --no-print-directory -j1 synth layout backend || status=1; \
	  $(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	  for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory -j1 $$check || status=1; done; \
	  echo "released lane: exit $$status"; } > $(SIGNOFF_LOGS)/released.log 2>&1; \
	cat $(SIGNOFF_LOGS)/released.log; exit $$status

signoff-derivative:
	@mkdir -p $(SIGNOFF_LOGS)
	@status=0; \
	{ $(MAKE) --no-print-directory -j1 two-engines || status=1; \
	  $(SIGNOFF) run $(TWO_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	  $(MAKE) --no-print-directory -j1 two-engines-checks || status=1; \
	  echo "derivative lane: exit $$status"; } > $(SIGNOFF_LOGS)/derivative.log 2>&1; \
	cat $(SIGNOFF_LOGS)/derivative.log; exit $$status

# the same, writing the main figures into runs/signoff.csv, one lane after the other so that
# no two runs write the file at once
signoff-record:
	$(MAKE) signoff SIGNOFF_FLAGS=--record SIGNOFF_LANES=1

# continuous integration: the function checks on the revised sources (testbench, coverage, mutants),
# the lane reset and FIFO storage checks, the calibration tests of the derivative's copy, the tests of
# the released survivors and the proof of the dispatcher survivor, the layout flow through placement
# with its checks, the planted pairs of the TopMetal2 rule, the scan, four-state and calibration
# reset runs of the placed netlist, equivalence of the placed netlist with the RTL, and the early
# sign-off of the placement; then the same for the two-engine derivative
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

ci: sources
	$(SIGNOFF) run $(CONFIG) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/function
	$(MAKE) lane-reset-check fifo-storage-check calibration-tests
	$(MAKE) mutant-tests mutant-proof
	$(MAKE) layout check-floorplan check-layout-cases check-pads topmetal2-rule-case $(PLACED_GATE_CHECKS)
	$(MAKE) lec
	$(MAKE) signoff-early
	$(MAKE) two-engines-ci

# pictures of the final layout for the README and of the placement for runs/
readme-image: $(PNR_DIR)/final.png $(PNR_DIR)/place.png
	convert $(PNR_DIR)/final.png -resize 480x480 -set comment "generated by make readme-image from $(PNR_DIR)/final.png" doc/kumara_layout.png
	convert $(PNR_DIR)/place.png -resize 800x800 -set comment "generated by make readme-image from $(PNR_DIR)/place.png" runs/placement.png

clean:
	rm -rf $(SYN_DIR) $(LINT_DIR)

FORCE:
