# Layout stages after placement: clock tree, routing, final views, GDS and picture

LAYOUT_HOOKS ?= tools/layout_hooks.tcl
LAYOUT_ENV += LAYOUT_HOOKS=$(LAYOUT_HOOKS) LAYOUT_SHIFT_SDC=$(SHIFT_SDC)
BACKEND_COMMON := flow/backend.tcl scripts/sram_internal_delay.py $(LAYOUT_COMMON) $(LAYOUT_HOOKS)

# fast corner and extraction views beside those of the earlier stages
BACKEND_KIT := $(LAYOUT_KIT) \
	$(addprefix $(LAYOUT_PLATFORM)/,lib/sg13g2_stdcell_fast_1p32V_m40C.lib lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib IHP_rcx_patterns.rules) \
	$(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)

# GDS merge, seal ring and fill in KLayout with the kit's technology
KLAYOUT_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KLAYOUT_RUN := env KLAYOUT_PATH=$(KLAYOUT_TECH) PDK=ihp-sg13g2 klayout -n sg13g2 -zz
KLAYOUT_VERSION := $(shell klayout -v 2>/dev/null)
FILLER := $(KLAYOUT_TECH)/tech/scripts/filler.py
GDS_LEFS := $(addprefix $(LAYOUT_PLATFORM)/lef/,sg13g2_tech.lef sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef) \
	$(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)
GDS_CELLS := $(addprefix $(LAYOUT_PLATFORM)/gds/,sg13g2_stdcell.gds sg13g2_io.gds bondpad_70x70.gds) \
	$(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/gds/$(macro).gds)
GDS_MAP := $(LAYOUT_PLATFORM)/sg13g2.map
CHIP_GDS := $(PNR_DIR)/$(TOP).gds

.PHONY: backend cts route final gds final-image decap-capacitance

backend: gds final-image

cts: $(PNR_DIR)/cts.odb

route: $(PNR_DIR)/routed.odb

final: $(PNR_DIR)/final.def

gds: $(CHIP_GDS)

final-image: $(PNR_DIR)/final.png

$(PNR_DIR)/cts.sha256: $(PNR_DIR)/placed.def FORCE
	$(call stamp,$(PNR_DIR)/placed.odb $(FUNC_SDC) $(SHIFT_SDC) flow/cts.tcl flow/output_link_balance.tcl $(BACKEND_COMMON) $(BACKEND_KIT),$(PNR_VERSION) PNR_THREADS=$(PNR_THREADS))

$(PNR_DIR)/cts.odb: $(PNR_DIR)/cts.sha256
	$(call layout_stage,flow/cts.tcl,cts)
	@cat $(PNR_DIR)/reports/cts_timing.txt
	@tail -n 1 $(PNR_DIR)/reports/cts_clock.txt

$(PNR_DIR)/routed.sha256: $(PNR_DIR)/cts.odb FORCE
	$(call stamp,$(PNR_DIR)/cts.odb $(FUNC_SDC) flow/route.tcl flow/decap.tcl $(BACKEND_COMMON) $(BACKEND_KIT),$(PNR_VERSION) PNR_THREADS=$(PNR_THREADS))

$(PNR_DIR)/routed.odb: $(PNR_DIR)/routed.sha256
	$(call layout_stage,flow/route.tcl,route)
	@cat $(PNR_DIR)/reports/groute_timing.txt $(PNR_DIR)/reports/route.txt

$(PNR_DIR)/final.sha256: $(PNR_DIR)/routed.odb FORCE
	$(call stamp,$(PNR_DIR)/routed.odb $(FUNC_SDC) flow/finish.tcl $(BACKEND_COMMON) $(BACKEND_KIT),$(PNR_VERSION))

$(PNR_DIR)/final.def: $(PNR_DIR)/final.sha256
	$(call layout_stage,flow/finish.tcl,finish)
	@cat $(PNR_DIR)/reports/final_timing.txt
	@tail -n 1 $(PNR_DIR)/reports/final_clock.txt

$(PNR_DIR)/final.odb $(PNR_DIR)/final.v $(PNR_DIR)/port_nets.spef: $(PNR_DIR)/final.def ;

# The merged layout gets its seal ring and our own Activ, GatPoly and Metal2 to Metal5 fill, then
# the kit's fill of Metal1 to TopMetal2 in what is left.
$(PNR_DIR)/gds.sha256: $(PNR_DIR)/final.def FORCE
	$(call stamp,$(PNR_DIR)/final.def scripts/gds.py $(GDS_LEFS) $(GDS_CELLS) $(GDS_MAP) $(FILLER),$(KLAYOUT_VERSION))

$(CHIP_GDS): $(PNR_DIR)/gds.sha256
	@mkdir -p $(PNR_DIR)/logs
	$(KLAYOUT_RUN) -r scripts/gds.py -rd design=$(PNR_DIR)/final.def -rd out=$(PNR_DIR)/merged.gds \
		-rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" -rd layer_map=$(GDS_MAP) \
		> $(PNR_DIR)/logs/gds.log 2>&1 || { tail -n 20 $(PNR_DIR)/logs/gds.log; exit 1; }
	$(KLAYOUT_RUN) -r $(FILLER) -rd output_file=$@ -rd no_activ $(PNR_DIR)/merged.gds \
		> $(PNR_DIR)/logs/fill.log 2>&1 || { tail -n 20 $(PNR_DIR)/logs/fill.log; exit 1; }
	@grep -E '^(top|Activ|metal|wrote)' $(PNR_DIR)/logs/gds.log

$(PNR_DIR)/final_image.sha256: $(PNR_DIR)/final.def FORCE
	$(call stamp,$(PNR_DIR)/final.def flow/image.tcl flow/settings.tcl,)

# The decap capacitance in flow/settings.tcl comes from this simulation.
decap-capacitance:
	scripts/decap_capacitance.sh $(BUILD)/decap

$(PNR_DIR)/final.png: $(PNR_DIR)/final_image.sha256
	env IMAGE_DEF=$(PNR_DIR)/final.def IMAGE_PNG=$@ $(IMAGE_RUN) flow/image.tcl > $(PNR_DIR)/logs/final_image.log 2>&1 || { tail -n 20 $(PNR_DIR)/logs/final_image.log; exit 1; }
