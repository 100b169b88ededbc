# ECO on the released layout: patched sources, their synthesis, the edits, layout and GDS
# A change goes in as patches eco/*.patch against rtl/, tb/ and model/, with its own sign-off
# configuration (ECO_CONFIG). Release 2.0 carries none.

ECO_DIR         := $(BUILD)/eco
ECO_SRC         := $(ECO_DIR)/src
ECO_SYN_DIR     := $(ECO_DIR)/syn
ECO_SYN_NETLIST := $(ECO_SYN_DIR)/$(TOP).v
ECO_DIFF_DIR    := $(ECO_DIR)/diff
ECO_EDITS       := $(ECO_DIFF_DIR)/edits.tsv
ECO_PNR_DIR     := $(ECO_DIR)/pnr
ECO_GDS         := $(ECO_PNR_DIR)/$(TOP).gds
ECO_PATCHES     := $(sort $(wildcard eco/*.patch))
ECO_SOURCES     := $(sort $(wildcard rtl/* tb/* model/*))
ECO_RTL         = $(sort $(wildcard $(ECO_SRC)/rtl/*.sv))
ECO_CONFIG      ?= signoff/kumara_eco.toml

include tools/eco.mk

.PHONY: eco eco-sources eco-synth eco-edits eco-layout

eco: $(ECO_GDS)

eco-sources: $(ECO_SRC)/applied

eco-synth: $(ECO_SYN_NETLIST)

eco-edits: $(ECO_EDITS)

eco-layout: $(ECO_PNR_DIR)/final.def

# patched copy of the sources
$(ECO_SRC)/sources.sha256: FORCE
	$(call stamp,$(ECO_SOURCES) $(ECO_PATCHES),)

$(ECO_SRC)/applied: $(ECO_SRC)/sources.sha256
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model
	cp -r rtl tb model $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 -d $(ECO_SRC) --batch --forward --no-backup-if-mismatch -r - < $$patch || exit 1; \
	done
	@printf '%s\n' $(ECO_PATCHES) > $@

# synthesis of the patched RTL, with the released script and settings
$(ECO_SYN_DIR)/inputs.sha256: $(ECO_SRC)/applied FORCE
	$(call stamp,$$(ls $(ECO_SRC)/rtl/*.sv | LC_ALL=C sort) $(FUNC_SDC) $(SYNTH_SCRIPT) $(SLOW_LIBS) $(SLOW_MACRO_LIBS) $(KIT_LEFS),$(SYNTH_VERSION) NUM_ENGINES=$(NUM_ENGINES))

$(ECO_SYN_NETLIST): SYN_DIR = $(ECO_SYN_DIR)
$(ECO_SYN_NETLIST): RTL = $(ECO_RTL)
$(ECO_SYN_NETLIST): $(ECO_SYN_DIR)/inputs.sha256
	$(SYNTH_RUN) > $(ECO_SYN_DIR)/synth.log 2>&1 || { tail -n 30 $(ECO_SYN_DIR)/synth.log; exit 1; }
	@cat $(ECO_SYN_DIR)/cells.rpt

# changed endpoints and the cones to copy
ECO_LEFS := $(addprefix $(LAYOUT_PLATFORM)/lef/,sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef) \
	$(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)

$(ECO_DIFF_DIR)/inputs.sha256: $(SYN_NETLIST) $(ECO_SYN_NETLIST) FORCE
	$(call stamp,$(SYN_NETLIST) $(ECO_SYN_NETLIST) eco/cones.py tools/lec_points.py $(ECO_LEFS) $(STD_LIB_SLOW) $(IO_LIB_SLOW) $(SLOW_MACRO_LIBS),$(shell $(LEC) --version 2>/dev/null | head -n 1))

$(ECO_EDITS): $(ECO_DIFF_DIR)/inputs.sha256
	$(call eco_points_run,$(ECO_DIFF_DIR)/points,$(SYN_NETLIST),$(ECO_SYN_NETLIST))
	python3 eco/cones.py --old $(SYN_NETLIST) --new $(ECO_SYN_NETLIST) --points $(ECO_DIFF_DIR)/points/points.txt \
	  --lef $(ECO_LEFS) --out $@.new > $(ECO_DIFF_DIR)/cones.log 2>&1 || { cat $(ECO_DIFF_DIR)/cones.log; exit 1; }
	@cat $(ECO_DIFF_DIR)/cones.log
	mv $@.new $@

# layout
ECO_LAYOUT_ENV := LAYOUT_NETLIST=$(ECO_SYN_NETLIST) LAYOUT_SDC=$(FUNC_SDC) LAYOUT_DIR=$(ECO_PNR_DIR) \
	LAYOUT_HOOKS=$(LAYOUT_HOOKS) LAYOUT_SHIFT_SDC=$(SHIFT_SDC) ECO_HOOKS=$(ECO_HOOKS) \
	ECO_START=$(PNR_DIR)/final.odb ECO_EDITS=$(ECO_EDITS)

define eco_stage
	@mkdir -p $(ECO_PNR_DIR)/logs
	env $(ECO_LAYOUT_ENV) $(PNR_RUN) $(1) > $(ECO_PNR_DIR)/logs/$(2).log 2>&1 || { tail -n 30 $(ECO_PNR_DIR)/logs/$(2).log; exit 1; }
endef

$(ECO_PNR_DIR)/routed.sha256: $(ECO_EDITS) $(PNR_DIR)/final.def FORCE
	$(call stamp,$(ECO_EDITS) $(PNR_DIR)/final.odb $(FUNC_SDC) $(SHIFT_SDC) eco/layout.tcl $(ECO_HOOKS) $(BACKEND_COMMON) $(BACKEND_KIT),$(PNR_VERSION) PNR_THREADS=$(PNR_THREADS))

$(ECO_PNR_DIR)/routed.odb: $(ECO_PNR_DIR)/routed.sha256
	$(call eco_stage,eco/layout.tcl,eco)
	@cat $(ECO_PNR_DIR)/reports/repair_timing.txt $(ECO_PNR_DIR)/reports/eco.txt

# final views and timing, with the released stage script
$(ECO_PNR_DIR)/final.sha256: $(ECO_PNR_DIR)/routed.odb FORCE
	$(call stamp,$(ECO_PNR_DIR)/routed.odb $(FUNC_SDC) flow/finish.tcl $(BACKEND_COMMON) $(BACKEND_KIT),$(PNR_VERSION))

$(ECO_PNR_DIR)/final.def: $(ECO_PNR_DIR)/final.sha256
	$(call eco_stage,flow/finish.tcl,finish)
	@cat $(ECO_PNR_DIR)/reports/final_timing.txt
	@tail -n 1 $(ECO_PNR_DIR)/reports/final_clock.txt

$(ECO_PNR_DIR)/final.odb $(ECO_PNR_DIR)/final.v $(ECO_PNR_DIR)/final_power.v: $(ECO_PNR_DIR)/final.def ;

# GDS with seal ring and fill, as the released layout's
$(ECO_PNR_DIR)/gds.sha256: $(ECO_PNR_DIR)/final.def FORCE
	$(call stamp,$(ECO_PNR_DIR)/final.def scripts/gds.py $(GDS_LEFS) $(GDS_CELLS) $(GDS_MAP) $(FILLER),$(KLAYOUT_VERSION))

$(ECO_GDS): $(ECO_PNR_DIR)/gds.sha256
	@mkdir -p $(ECO_PNR_DIR)/logs
	$(KLAYOUT_RUN) -r scripts/gds.py -rd design=$(ECO_PNR_DIR)/final.def -rd out=$(ECO_PNR_DIR)/merged.gds \
		-rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" -rd layer_map=$(GDS_MAP) \
		> $(ECO_PNR_DIR)/logs/gds.log 2>&1 || { tail -n 20 $(ECO_PNR_DIR)/logs/gds.log; exit 1; }
	$(KLAYOUT_RUN) -r $(FILLER) -rd output_file=$@ -rd no_activ $(ECO_PNR_DIR)/merged.gds \
		> $(ECO_PNR_DIR)/logs/fill.log 2>&1 || { tail -n 20 $(ECO_PNR_DIR)/logs/fill.log; exit 1; }
	@grep -E '^(top|Activ|metal|wrote)' $(ECO_PNR_DIR)/logs/gds.log

# removed cells of the sign-off configuration
# The [frozen] except list names exactly the cells that the stage swept. eco-except writes it,
# and eco-except-check fails when the committed list differs from the stage's log, or when it
# passes a copy with one name taken out.
ECO_SWEPT := $(ECO_PNR_DIR)/reports/eco_edits.txt
ECO_EXCEPT = python3 eco/frozen_except.py --log $(ECO_SWEPT)

.PHONY: eco-except eco-except-check eco-checks eco-new-clocks

$(ECO_SWEPT): $(ECO_PNR_DIR)/routed.odb ;

eco-except: $(ECO_SWEPT)
	$(ECO_EXCEPT) --config $(ECO_CONFIG)

eco-except-check: $(ECO_SWEPT)
	@$(ECO_EXCEPT) --config $(ECO_CONFIG) --check
	@mkdir -p $(ECO_DIR)/cases
	@awk '/^    "_/ && !done { done = 1; next } { print }' $(ECO_CONFIG) > $(ECO_DIR)/cases/except_short.toml
	@if $(ECO_EXCEPT) --config $(ECO_DIR)/cases/except_short.toml --check > $(ECO_DIR)/cases/except_short.log 2>&1; then \
	  echo "the except list check passed a list with one swept gate left out"; exit 1; fi
	@echo "list with one gate left out: $$(cat $(ECO_DIR)/cases/except_short.log)"

# The project's own measurements on the ECO layout. The clock, hold and pad checks read its final
# layout, and the scan flush and four-state runs its final netlist with the released chains,
# which the ECO leaves as they are. The floorplan is the released one (the frozen outline and
# placement hold it), so utilization reads the released floorplan, and the ECO's added area is
# in the run record.
ECO_CHECK_VARS := REPORT_DEF=$(ECO_PNR_DIR)/final.def REPORT_DIR=$(ECO_PNR_DIR)/reports \
	REPORT_ENV="LAYOUT_DIR=$(ECO_PNR_DIR) LAYOUT_SDC=$(FUNC_SDC)" \
	GATE_DIR=$(ECO_DIR)/gate PLACED_NETLIST=$(ECO_PNR_DIR)/final.v \
	PADS_DEF=$(ECO_PNR_DIR)/final.def PADS_DIR=$(ECO_DIR)/pads

eco-checks: $(ECO_GDS)
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  echo "ECO layout: $$check"; \
	  $(MAKE) --no-print-directory $$check $(ECO_CHECK_VARS) || status=1; \
	done; \
	$(MAKE) --no-print-directory eco-except-check || status=1; \
	$(MAKE) --no-print-directory eco-new-clocks || status=1; \
	exit $$status

# clock arrivals of the new registers at both corners
eco-new-clocks: $(ECO_PNR_DIR)/final.def
	@status=0; \
	$(foreach corner,slow fast, \
	  env LAYOUT_DIR=$(ECO_PNR_DIR) LAYOUT_SDC=$(FUNC_SDC) CLOCK_CORNER=$(corner) \
	    CLOCK_REPORT=$(ECO_PNR_DIR)/reports/new_clocks_$(corner).txt $(REPORT_RUN) eco/new_clocks.tcl \
	    > $(ECO_PNR_DIR)/logs/new_clocks_$(corner).log 2>&1 || status=1; \
	  cat $(ECO_PNR_DIR)/reports/new_clocks_$(corner).txt || status=1;) \
	exit $$status
