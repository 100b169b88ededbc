# Tests of the mutants that survived the sign-off draws of releases 1.0 and 2.0

# Each case is TEST:MUTANT. The test runs in the simulator and in Verilator on the RTL, where it
# must pass, and on a copy of the revised rtl/ with tests/mutants/mutant_MUTANT.patch applied, where both
# runs must fail with an error of the bench.
MUTANT_CASES := serializer:5 clock_gates:14 link_fifo:23 clock_gates:113 link_clocks:24 sync_fifo:99

MUTANT_DIR     := $(BUILD)/mutants
MUTANT_CELLS   := $(MUTANT_DIR)/cells/stdcell_models.v
SRAM_MODELS    := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/verilog/$(macro).v)
KIT_CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# sources of each test, from the folder of the RTL
serializer_rtl  := output_serializer.sv
link_fifo_rtl   := sync_2ff.sv link_fifo.sv
sync_fifo_rtl   := sync_fifo.sv
clock_gates_rtl := $(notdir $(filter-out rtl/kumara_chip.sv,$(DESIGN_FILES)))
link_clocks_rtl := $(clock_gates_rtl)

clock_gates_sim_models      := $(KIT_CELL_MODELS) $(SRAM_MODELS)
clock_gates_verilator_models = $(MUTANT_CELLS) tests/mutants/clock_gate_cell.sv $(SRAM_MODELS)
link_clocks_sim_models      := $(clock_gates_sim_models)
link_clocks_verilator_models = $(clock_gates_verilator_models)

# $(call mutant_sources,TEST,RTL folder,simulator)
mutant_sources = $($(1)_$(3)_models) $(addprefix $(2)/,$($(1)_rtl)) tests/mutants/$(1)_tb.sv

VERILATOR_RUN = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	-j $(SIM_THREADS)

# $(call mutant_bench,TEST,RTL folder,LOG) runs both simulators, each log ending in its exit code.
define mutant_bench
$(call UNIT_SIM_RUN,$(1)_tb,$(call mutant_sources,$(1),$(2),sim)) > $(3).sim.log 2>&1; \
	echo "exit $$?" >> $(3).sim.log; \
	rm -rf $(3).obj; \
	if $(VERILATOR_RUN) --top-module $(1)_tb -Mdir $(3).obj $(call mutant_sources,$(1),$(2),verilator) \
	  > $(3).build.log 2>&1; then \
	  $(3).obj/V$(1)_tb > $(3).verilator.log 2>&1; echo "exit $$?" >> $(3).verilator.log; \
	else echo "build failed, see $(3).build.log" > $(3).verilator.log; fi
endef

# A pass ends in exit 0 after TEST PASS. A kill needs an error that the bench reported, so a
# mutant copy that does not build or crashes counts as neither.
passed = grep -q '^TEST PASS' $(1) && grep -q '^exit 0$$' $(1)
killed = ! grep -q '^TEST PASS' $(1) && grep -Eq '^TEST FAIL|Assertion failed in|^ERROR: .*_tb\.sv' $(1)

# $(call original_case,TEST)
define original_case
$(call mutant_bench,$(1),$(SRC_DIR)/rtl,$(MUTANT_DIR)/$(1)_rtl); \
for sim in sim verilator; do \
  log=$(MUTANT_DIR)/$(1)_rtl.$$sim.log; \
  if $(call passed,$$log); then echo "pass    $(1) on the RTL ($$sim)"; \
  else echo "FAIL    $(1) on the RTL ($$sim), see $$log"; status=1; fi; \
done;
endef

# $(call mutant_case,TEST,MUTANT)
define mutant_case
rm -rf $(MUTANT_DIR)/mutant_$(2) && mkdir -p $(MUTANT_DIR)/mutant_$(2) && cp -r $(SRC_DIR)/rtl $(MUTANT_DIR)/mutant_$(2)/; \
if patch -s -d $(MUTANT_DIR)/mutant_$(2) -p1 < tests/mutants/mutant_$(2).patch; then \
  $(call mutant_bench,$(1),$(MUTANT_DIR)/mutant_$(2)/rtl,$(MUTANT_DIR)/mutant_$(2)/$(1)); \
else echo "patch failed" > $(MUTANT_DIR)/mutant_$(2)/$(1).sim.log; fi; \
for sim in sim verilator; do \
  log=$(MUTANT_DIR)/mutant_$(2)/$(1).$$sim.log; \
  if $(call killed,$$log); then \
    echo "killed  mutant $(2) by $(1) ($$sim): $$(grep -m 1 -E 'Assertion failed in|^ERROR: ' $$log | sed -e 's/.*Assertion failed in [^:]*: //' -e 's/.*_tb\.sv:[0-9]*: //')"; \
  else echo "FAIL    mutant $(2) survives $(1) ($$sim), see $$log"; status=1; fi; \
done;
endef

MUTANT_TESTS = $(sort $(foreach case,$(MUTANT_CASES),$(firstword $(subst :, ,$(case)))))

.PHONY: mutant-tests

$(MUTANT_CELLS):
	@mkdir -p $(@D)
	$(call CELL_MODELS_RUN,$@) > $(@D)/models.log 2>&1 || { tail -n 5 $(@D)/models.log; exit 1; }

mutant-tests: sources $(MUTANT_CELLS)
	@mkdir -p $(MUTANT_DIR)
	@status=0; \
	$(foreach test,$(MUTANT_TESTS),$(call original_case,$(test))) \
	$(foreach case,$(MUTANT_CASES),$(call mutant_case,$(firstword $(subst :, ,$(case))),$(lastword $(subst :, ,$(case))))) \
	exit $$status

# Proof of the dispatcher survivor

# Mutant 97 ties the last term of engine_ready high. engine_ready is read only while gathering
# waits for an engine, and out_valid is always low then, so no test can kill the mutant. It is
# proved equivalent to the dispatcher instead. The same term tied low must be found to
# differ, or the proof says nothing.
PROOF_DIR    := $(BUILD)/mutant_proof
PROOF_MODULE := dispatcher
PROOF_SOURCES ?= $(SRC_DIR)/rtl

include tools/mutant_proof.mk

# $(call proof_mutant,NAME,PATCH) patches a copy of the module and lowers it to gates.
define proof_mutant
mkdir -p $(PROOF_DIR)/$(1)/rtl
cp $(PROOF_SOURCES)/$(PROOF_MODULE).sv $(PROOF_DIR)/$(1)/rtl/
patch -s -d $(PROOF_DIR)/$(1) -p1 < $(2)
$(call proof_lower,$(PROOF_DIR)/$(1)/rtl/$(PROOF_MODULE).sv,$(PROOF_DIR)/in/$(1).v) || { tail -n 20 $(PROOF_DIR)/in/$(1).v.log; exit 1; }
$(call proof_job,$(1))
endef

.PHONY: mutant-proof

mutant-proof: sources
	rm -rf $(PROOF_DIR)
	mkdir -p $(PROOF_DIR)/in
	$(call proof_ref,$(PROOF_SOURCES)/$(PROOF_MODULE).sv,$(PROOF_DIR)/in/original.v) > $(PROOF_DIR)/ref.log 2>&1 || { tail -n 20 $(PROOF_DIR)/ref.log; exit 1; }
	$(call proof_mutant,mutant_97,tests/mutants/mutant_97.patch)
	$(call proof_mutant,stuck_at_0,tests/cases/mutant_proof_stuck_at_0.patch)

	@$(call proof_run,mutant_97); [ $$status -eq 0 ]
	@$(call proof_run,stuck_at_0); \
	  if [ $$status -eq 0 ]; then echo "the proof passed engine_ready tied low"; exit 1; fi; \
	  if [ $$status -ne 1 ]; then echo "the proof found no difference with engine_ready tied low"; exit 1; fi; \
	  grep -h -m 1 'suspect' stuck_at_0.out | sed 's/^.*diagnosis:/ /'
