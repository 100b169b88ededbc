# Tools of the Kumara-SCC flow and their options, included by the top Makefile

# synthesis
SYNTH         := gatesyn
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_THREADS := 4
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null | head -n 1)

# Clock gates inferred from register enables, off unless a level names the kit's gate
CLOCK_GATE_CELL     ?=
CLOCK_GATE_MIN_BITS ?= 4

SYNTH_RUN = env TOP=$(TOP) NUM_ENGINES=$(NUM_ENGINES) SYN_DIR=$(SYN_DIR) SYN_SDC=$(FUNC_SDC) \
	SYN_LIBS="$(SLOW_LIBS)" SYN_MACRO_LIBS="$(SLOW_MACRO_LIBS)" SYN_LEFS="$(KIT_LEFS)" \
	RTL_FILES="$(RTL)" SYNTH_THREADS=$(SYNTH_THREADS) \
	CLOCK_GATE_CELL="$(CLOCK_GATE_CELL)" CLOCK_GATE_MIN_BITS=$(CLOCK_GATE_MIN_BITS) \
	$(SYNTH) $(SYNTH_SCRIPT)

# RTL lint
# The kit's pad models declare their supply pins inout, which the lint rules refuse, so the pads
# are declared from their Liberty. The clock gate and the memories stay black boxes.
LINT_DIR = $(BUILD)/lint
LINT_MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(LINT_DIR)/pad_cells.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/verilog/$(macro).v)
LINT_PADS = $(SYNTH) models --lib $(IO_LIB_SLOW) -o $(LINT_DIR)/pad_cells.v
RTL_LINT = $(SYNTH) lint --top $(TOP) --rules chip --threads $(SYNTH_THREADS) \
	--gate sg13g2_slgcp_1 $(addprefix --blackbox ,$(MACROS)) \
	$(addprefix --ours ,$(LINT_MODELS)) $(RTL)

# gate-level simulation: four states from X, kit models without timing
# $(call GATE_SIM_RUN,TOP,FILES,PLUSARGS)
SIM_THREADS      := 4
GATE_SIM_VERSION = $(shell $(SIM) --version 2>/dev/null | head -n 1)
GATE_SIM_RUN = $(SIM) sim -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --top $(1) --seed 1 $(2) $(3)

# the same with the kit's delays from an SDF file (min or max of each triplet) under SCOPE, and
# the timing checks written to a file without acting on the flops
# $(call GATE_SIM_TIMED_RUN,TOP,FILES,PLUSARGS,SDF,DELAYS,SCOPE,CHECKS)
GATE_SIM_TIMED_RUN = $(SIM) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --top $(1) --seed 1 \
	-sdf $(5):$(6)=$(4) -tchk_report $(7) $(2) $(3)

# unit and core benches of the mutant tests: four states, kit cell models without timing
# $(call UNIT_SIM_RUN,TOP,FILES)
UNIT_SIM_RUN = $(SIM) sim -nospecify --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	--top $(1) --seed 1 $(2)

# Cell models from Liberty for Verilator, which cannot run the kit's models with their timing
# checks. Clock gates get no model here.
# $(call CELL_MODELS_RUN,FILE)
CELL_MODELS_RUN = $(SYNTH) models --lib $(STD_LIB_SLOW) -o $(1)

# place and route, simulation, equivalence
PNR := laypnr
PNR_VERSION := $(shell $(PNR) -version 2>/dev/null | head -n 1)
PNR_RUN = $(PNR) -threads $(PNR_THREADS) -exit
REPORT_RUN = $(PNR_RUN)

# The power report runs in OpenROAD, whose timer is the one that sign-off prices power with.
# laypnr's timer gives the registers' clock pins about half of sign-off's figure (Tools, section
# Notes on the layout tool).
POWER_RUN = openroad -no_init -threads $(PNR_THREADS) -exit

SIM := poppy
LEC := eqcheck

# installed tools, checked before a build from a clean checkout
TOOLS := signoff $(SYNTH) $(PNR) $(SIM) $(LEC) openroad verilator klayout
.PHONY: tools-check
tools-check:
	@for tool in $(TOOLS); do command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; done
	@echo "tools found: $(TOOLS)"
