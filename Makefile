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

# design
RTL       := $(sort $(wildcard rtl/*.sv))
FUNC_SDC  := constraints/kumara_func.sdc
SHIFT_SDC := constraints/kumara_shift.sdc

SYN_DIR     := $(BUILD)/syn
SYN_NETLIST := $(SYN_DIR)/$(TOP).v

include tools/tools.mk
include flow/flow.mk
include flow/scan.mk
include flow/backend.mk
include flow/reports.mk
include flow/pads.mk
include tools/lec.mk

.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:
.PHONY: synth rtl-lint validate signoff-design signoff signoff-record ci clean FORCE

# The stamp of a stage is rewritten only when the hash of its inputs or its settings changes,
# so a stage is redone on new content and never on a file date alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# synthesis
synth: $(SYN_NETLIST)

$(SYN_DIR)/inputs.sha256: FORCE
	$(call stamp,$(RTL) $(FUNC_SDC) $(SYNTH_SCRIPT) $(SLOW_LIBS) $(SLOW_MACRO_LIBS) $(KIT_LEFS),$(SYNTH_VERSION) NUM_ENGINES=$(NUM_ENGINES))

$(SYN_NETLIST): $(SYN_DIR)/inputs.sha256
	$(SYNTH_RUN) > $(SYN_DIR)/synth.log 2>&1 || { tail -n 30 $(SYN_DIR)/synth.log; exit 1; }
	cp $(SYN_DIR)/cells.rpt $(SYN_DIR)/cells_engines$(NUM_ENGINES).rpt
	@cat $(SYN_DIR)/cells.rpt

rtl-lint:
	@mkdir -p $(LINT_DIR)
	$(LINT_PADS)
	$(RTL_LINT)

# sign-off
validate:
	$(SIGNOFF) validate $(CONFIG)

signoff-design:
	$(SIGNOFF) run $(CONFIG) --only lock,design

# The sign-off command judges the final layout; the project's own scripts measure the targets
# that it does not. Every one runs, and make fails if any of them fails.
OWN_CHECKS := clock-report hold-share utilization scan-flush xprop check-pads

signoff: synth layout backend
	@status=0; \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

# the same, writing the main figures into runs/signoff.csv
signoff-record:
	$(MAKE) signoff SIGNOFF_FLAGS=--record

# continuous integration: the function checks on the RTL, the layout flow through placement with
# its checks, equivalence of the placed netlist with the RTL, and the early sign-off of the placement
FUNCTION_CHECKS ?= lock,design,bench

ci:
	$(SIGNOFF) run $(CONFIG) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/function
	$(MAKE) layout check-floorplan check-layout-cases check-pads
	$(MAKE) lec
	$(MAKE) signoff-early

clean:
	rm -rf $(SYN_DIR) $(LINT_DIR)

FORCE:
