# Release 2.1 only. The build no longer includes this file, since release 2.2 lays revision 4 out
# anew, and it runs in the tree of commit aa5a61a.
# ECO on the released layout: patched sources, their synthesis, the edits, layout and GDS
# A change goes in as patches eco/*.patch against rtl/, tb/ and model/, with its own sign-off
# configuration (ECO_CONFIG). Release 2.0 carries none.

ECO_DIR         := $(BUILD)/eco
ECO_SRC         := $(ECO_DIR)/src
ECO_SYN_DIR     := $(ECO_DIR)/syn
ECO_SYN_NETLIST := $(ECO_SYN_DIR)/$(TOP).v
ECO_PNR_DIR     := $(ECO_DIR)/pnr
ECO_GDS         := $(ECO_PNR_DIR)/$(TOP).gds
ECO_PATCHES     := $(sort $(wildcard eco/*.patch))
ECO_SOURCES     := $(sort $(wildcard rtl/* tb/* model/*))
ECO_RTL         = $(sort $(wildcard $(ECO_SRC)/rtl/*.sv))
ECO_CONFIG      ?= signoff/kumara_eco.toml

.PHONY: eco eco-sources eco-synth eco-layout eco-lec

# The layout stage needs neither the patched sources nor their synthesis, but its sign-off
# configuration and the equivalence check read both, so the ECO builds them too.

eco: $(ECO_SYN_NETLIST) $(ECO_GDS) $(ECO_PNR_DIR)/final.png

eco-sources: $(ECO_SRC)/applied

eco-synth: $(ECO_SYN_NETLIST)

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

# metal-only edits on the spare cells
ECO_EDITS_SCRIPT ?= eco/revision3.tcl
ECO_LAYOUT_ENV := LAYOUT_SDC=$(FUNC_SDC) LAYOUT_DIR=$(ECO_PNR_DIR) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
	LAYOUT_SHIFT_SDC=$(SHIFT_SDC) ECO_START=$(PNR_DIR)/final.odb ECO_EDITS=$(ECO_EDITS_SCRIPT)
ECO_REPORTS := $(ECO_PNR_DIR)/reports

define eco_stage
	@mkdir -p $(ECO_PNR_DIR)/logs $(ECO_REPORTS)
	env $(ECO_LAYOUT_ENV) $(2) $(PNR_RUN) $(1) > $(ECO_PNR_DIR)/logs/$(3).log 2>&1 || { tail -n 30 $(ECO_PNR_DIR)/logs/$(3).log; exit 1; }
endef

$(ECO_PNR_DIR)/edited.sha256: $(PNR_DIR)/final.def FORCE
	$(call stamp,$(PNR_DIR)/final.odb $(ECO_EDITS_SCRIPT) eco/spares.tcl $(LAYOUT_COMMON),$(PNR_VERSION))

$(ECO_PNR_DIR)/edited.def: $(ECO_PNR_DIR)/edited.sha256
	$(call eco_stage,eco/spares.tcl,,spares)
	@grep -E '^(or|flip|skipped)' $(ECO_REPORTS)/eco_edits.txt

# Routing in passes: first every net that is routed anew, then each net that keeps its old wire on
# the held layers, joined to it from its open pins. Every other wire is held throughout.
ECO_WIRES := python3 eco/wires.py
ECO_PLAN := $(ECO_REPORTS)/eco_plan.tsv
ECO_SPLICE := $(ECO_PNR_DIR)/splice

$(ECO_PNR_DIR)/wired.sha256: $(ECO_PNR_DIR)/edited.def FORCE
	$(call stamp,$(ECO_PNR_DIR)/edited.def eco/wires.py eco/route.tcl $(LAYOUT_COMMON),$(PNR_VERSION) PNR_THREADS=$(PNR_THREADS))

$(ECO_PNR_DIR)/routed_spliced.def: $(ECO_PNR_DIR)/wired.sha256
	rm -rf $(ECO_SPLICE) && mkdir -p $(ECO_SPLICE)
	$(ECO_WIRES) plan --edited $(ECO_PNR_DIR)/edited.def --nets $(ECO_REPORTS)/eco_nets.txt \
	  --pins $(ECO_REPORTS)/eco_pins.txt --scratch $(ECO_SPLICE)/scratch.def --kept $(ECO_REPORTS)/eco_kept.tsv \
	  --anchored $(ECO_REPORTS)/eco_anchored.tsv --plan $(ECO_PLAN) --tech-lef $(LAYOUT_PLATFORM)/lef/sg13g2_tech.lef
	$(call eco_stage,eco/route.tcl,ECO_ROUTE_DEF=$(ECO_SPLICE)/scratch.def ECO_ROUTE_OUT=$(ECO_SPLICE)/rerouted.def ECO_ROUTE_PASS=rerouted,route_rerouted)
	$(ECO_WIRES) splice --base $(ECO_PNR_DIR)/edited.def --routed $(ECO_SPLICE)/rerouted.def \
	  --out $(ECO_SPLICE)/current.def $$(awk -F'\t' '$$2 == "rerouted" {print $$1}' $(ECO_PLAN))
	@for net in $$(awk -F'\t' '$$2 == "trimmed" || $$2 == "joined" {print $$1}' $(ECO_PLAN)); do \
	  $(ECO_WIRES) swap --base $(ECO_SPLICE)/current.def --elements $(ECO_REPORTS)/eco_kept.tsv --net "$$net" \
	    --out $(ECO_SPLICE)/next.def && mv $(ECO_SPLICE)/next.def $(ECO_SPLICE)/current.def || exit 1; \
	done
	@pass=0; for net in $$(awk -F'\t' '$$2 == "joined" {print $$1}' $(ECO_PLAN)); do \
	  pass=$$((pass + 1)); echo "joining $$net"; \
	  $(ECO_WIRES) swap --base $(ECO_SPLICE)/current.def --elements $(ECO_REPORTS)/eco_anchored.tsv --net "$$net" \
	    --out $(ECO_SPLICE)/scratch_$$pass.def || exit 1; \
	  env $(ECO_LAYOUT_ENV) ECO_ROUTE_DEF=$(ECO_SPLICE)/scratch_$$pass.def ECO_ROUTE_OUT=$(ECO_SPLICE)/joined_$$pass.def \
	    ECO_ROUTE_PASS="$$net" $(PNR_RUN) eco/route.tcl > $(ECO_PNR_DIR)/logs/route_joined_$$pass.log 2>&1 \
	    || { tail -n 30 $(ECO_PNR_DIR)/logs/route_joined_$$pass.log; exit 1; }; \
	  $(ECO_WIRES) splice --base $(ECO_SPLICE)/current.def --routed $(ECO_SPLICE)/joined_$$pass.def \
	    --kept $(ECO_REPORTS)/eco_kept.tsv --out $(ECO_SPLICE)/next.def "$$net" \
	    && mv $(ECO_SPLICE)/next.def $(ECO_SPLICE)/current.def || exit 1; \
	done
	@grep -h 'eco routing' $(ECO_PNR_DIR)/logs/route_*.log
	mv $(ECO_SPLICE)/current.def $@

$(ECO_PNR_DIR)/routed.odb: $(ECO_PNR_DIR)/routed_spliced.def
	$(call eco_stage,eco/assemble.tcl,,assemble)
	@grep -E 'nets without wire|antenna violations' $(ECO_PNR_DIR)/logs/assemble.log

# final views and timing, with the released stage script
$(ECO_PNR_DIR)/final.sha256: $(ECO_PNR_DIR)/routed.odb FORCE
	$(call stamp,$(ECO_PNR_DIR)/routed.odb $(FUNC_SDC) flow/finish.tcl $(BACKEND_COMMON) $(BACKEND_KIT),$(PNR_VERSION))

$(ECO_PNR_DIR)/final.def: $(ECO_PNR_DIR)/final.sha256
	$(call eco_stage,flow/finish.tcl,,finish)
	@cat $(ECO_PNR_DIR)/reports/final_timing.txt
	@tail -n 1 $(ECO_PNR_DIR)/reports/final_clock.txt

$(ECO_PNR_DIR)/final.odb $(ECO_PNR_DIR)/final.v $(ECO_PNR_DIR)/final_power.v: $(ECO_PNR_DIR)/final.def ;

# GDS with seal ring and fill, as the released layout's. The Activ and GatPoly fill is the released
# GDS's own, because fill made anew also keeps out of the routing vias, which the change moves.
$(ECO_PNR_DIR)/gds.sha256: $(ECO_PNR_DIR)/final.def $(CHIP_GDS) FORCE
	$(call stamp,$(ECO_PNR_DIR)/final.def $(CHIP_GDS) scripts/gds.py $(GDS_LEFS) $(GDS_CELLS) $(GDS_MAP) $(FILLER),$(KLAYOUT_VERSION))

$(ECO_GDS): $(ECO_PNR_DIR)/gds.sha256
	@mkdir -p $(ECO_PNR_DIR)/logs
	$(KLAYOUT_RUN) -r scripts/gds.py -rd design=$(ECO_PNR_DIR)/final.def -rd out=$(ECO_PNR_DIR)/merged.gds \
		-rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" -rd layer_map=$(GDS_MAP) -rd front_end_fill=$(CHIP_GDS) \
		> $(ECO_PNR_DIR)/logs/gds.log 2>&1 || { tail -n 20 $(ECO_PNR_DIR)/logs/gds.log; exit 1; }
	$(KLAYOUT_RUN) -r $(FILLER) -rd output_file=$@ -rd no_activ $(ECO_PNR_DIR)/merged.gds \
		> $(ECO_PNR_DIR)/logs/fill.log 2>&1 || { tail -n 20 $(ECO_PNR_DIR)/logs/fill.log; exit 1; }
	@grep -E '^(top|Activ|metal|wrote)' $(ECO_PNR_DIR)/logs/gds.log

# picture of the ECO layout
$(ECO_PNR_DIR)/final_image.sha256: $(ECO_PNR_DIR)/final.def FORCE
	$(call stamp,$(ECO_PNR_DIR)/final.def flow/image.tcl flow/settings.tcl,)

$(ECO_PNR_DIR)/final.png: $(ECO_PNR_DIR)/final_image.sha256
	env IMAGE_DEF=$(ECO_PNR_DIR)/final.def IMAGE_PNG=$@ $(IMAGE_RUN) flow/image.tcl > $(ECO_PNR_DIR)/logs/final_image.log 2>&1 \
	  || { tail -n 20 $(ECO_PNR_DIR)/logs/final_image.log; exit 1; }

# The project's own measurements on the ECO layout. The clock, hold and pad checks read its final
# layout, and the scan flush, polarity and four-state runs its final netlist, whose chains are
# held to the released chain list. The ECO moves no cell, so utilization reads the released
# floorplan and placement, which the frozen outline and base layers hold, and its placed netlist
# is the released one, whose runs belong to the released layout.
ECO_CHECK_VARS := REPORT_DEF=$(ECO_PNR_DIR)/final.def REPORT_DIR=$(ECO_PNR_DIR)/reports \
	REPORT_ENV="LAYOUT_DIR=$(ECO_PNR_DIR) LAYOUT_SDC=$(FUNC_SDC)" \
	GATE_DIR=$(ECO_DIR)/gate FINAL_NETLIST=$(ECO_PNR_DIR)/final.v \
	PADS_DEF=$(ECO_PNR_DIR)/final.def PADS_DIR=$(ECO_DIR)/pads

.PHONY: eco-checks

eco-checks: $(ECO_GDS)
	@status=0; \
	for check in $(filter-out utilization $(PLACED_GATE_CHECKS),$(OWN_CHECKS)); do \
	  echo "ECO layout: $$check"; \
	  $(MAKE) --no-print-directory $$check $(ECO_CHECK_VARS) || status=1; \
	done; \
	echo "ECO layout: utilization of the released floorplan and placement"; \
	$(MAKE) --no-print-directory utilization REPORT_DIR=$(ECO_PNR_DIR)/reports || status=1; \
	$(MAKE) --no-print-directory eco-lec || status=1; \
	$(MAKE) --no-print-directory eco-gds-compare || status=1; \
	$(MAKE) --no-print-directory eco-gds-compare-case || status=1; \
	exit $$status

# The ECO's final netlist against the synthesized patched RTL, with the released equivalence
# jobs, and that netlist against the patched RTL. The proved copy of the final netlist takes the
# patched synthesis's names of the flipped registers, since registers pair by name.
ECO_LEC_NETLIST := $(ECO_DIR)/lec_final.v

eco-lec: $(ECO_SYN_NETLIST) $(ECO_PNR_DIR)/final.def
	python3 eco/register_names.py --golden $(ECO_SYN_NETLIST) --netlist $(ECO_PNR_DIR)/final.v \
	  --out $(ECO_LEC_NETLIST) > $(ECO_DIR)/lec_names.txt || { cat $(ECO_DIR)/lec_names.txt; exit 1; }
	@echo "registers renamed for the proof: $$(wc -l < $(ECO_DIR)/lec_names.txt)"
	$(MAKE) --no-print-directory lec LEC_DIR=$(ECO_DIR)/lec LEC_SYN_NETLIST=$(ECO_SYN_NETLIST) \
	  LEC_NETLIST=$(ECO_LEC_NETLIST) LEC_RTL="$(ECO_RTL)"

# Worst paths from and to the changed registers on both layouts, at the slow and fast corners,
# each with its own sign-off extraction: the before-and-after table of the run record.
ECO_REGISTERS ?= u_core.u_dispatch.lane_reset* u_core.u_regs.lane_enable* u_core.u_regs.rdata[8]*
ECO_PATHS_DIR := $(ECO_DIR)/paths
BASE_SIGNOFF_OUT ?= $(BUILD)/signoff/kumara
ECO_SIGNOFF_OUT ?= $(BUILD)/signoff/kumara_eco

.PHONY: eco-paths

eco-paths:
	@mkdir -p $(ECO_PATHS_DIR)
	@status=0; \
	for corner in slow fast; do \
	  case $$corner in slow) spef=slow_1p08V_125C;; fast) spef=fast_1p32V_m40C;; esac; \
	  for layout in base eco; do \
	    if [ $$layout = base ]; then dir=$(PNR_DIR); out=$(BASE_SIGNOFF_OUT); else dir=$(ECO_PNR_DIR); out=$(ECO_SIGNOFF_OUT); fi; \
	    env LAYOUT_DIR=$$dir TIMING_CORNER=$$corner TIMING_SPEF=$$out/parasitics/$$spef.spef \
	      TIMING_REPORT=$(ECO_PATHS_DIR)/$${layout}_$$corner.txt TIMING_REGISTERS='$(ECO_REGISTERS)' \
	      $(REPORT_RUN) scripts/register_paths.tcl > $(ECO_PATHS_DIR)/$${layout}_$$corner.log 2>&1 \
	      || { tail -n 5 $(ECO_PATHS_DIR)/$${layout}_$$corner.log; status=1; }; \
	  done; \
	done; \
	exit $$status
	@for corner in slow fast; do \
	  awk -v corner=$$corner 'NR == FNR { before[FNR] = $$4; next } FNR == 1 { print "corner", $$1, $$2, $$3, "2.0", "2.1"; next } \
	    { print corner, $$1, $$2, $$3, before[FNR], $$4 }' $(ECO_PATHS_DIR)/base_$$corner.txt $(ECO_PATHS_DIR)/eco_$$corner.txt; \
	done > $(ECO_PATHS_DIR)/table.txt
	@column -t $(ECO_PATHS_DIR)/table.txt
