# Layout stages from the synthesized netlist to detailed placement

PNR_DIR     := $(BUILD)/pnr
PNR_THREADS ?= 4
IMAGE_RUN   ?= QT_QPA_PLATFORM=offscreen openroad -exit

LAYOUT_ENV := LAYOUT_NETLIST=$(SYN_NETLIST) LAYOUT_SDC=$(FUNC_SDC) LAYOUT_DIR=$(PNR_DIR)
LAYOUT_COMMON := flow/settings.tcl flow/stage.tcl $(LAYOUT_SETTINGS_FILES)

# kit views that the stages read, as named in flow/settings.tcl
LAYOUT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
LAYOUT_KIT := $(addprefix $(LAYOUT_PLATFORM)/,lef/sg13g2_tech.lef lef/sg13g2_stdcell.lef lef/sg13g2_io.lef \
	lef/bondpad_70x70.lef lib/sg13g2_stdcell_slow_1p08V_125C.lib lib/sg13g2_io_slow_1p08V_3p0V_125C.lib setRC.tcl) \
	$(SLOW_MACRO_LIBS) $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)

# Runs one stage script with its log, and shows the log's end when the stage fails.
define layout_stage
	@mkdir -p $(PNR_DIR)/logs
	env $(LAYOUT_ENV) $(PNR_RUN) $(1) > $(PNR_DIR)/logs/$(2).log 2>&1 || { tail -n 30 $(PNR_DIR)/logs/$(2).log; exit 1; }
endef

.PHONY: layout floorplan place place-image check-floorplan check-layout-cases signoff-early

layout: place place-image

floorplan: $(PNR_DIR)/grid.odb

place: $(PNR_DIR)/placed.def

place-image: $(PNR_DIR)/place.png

# A stage runs again when the content of its inputs changes, never on a file date alone.
$(PNR_DIR)/floorplan.sha256: $(SYN_NETLIST) FORCE
	$(call stamp,$(SYN_NETLIST) $(FUNC_SDC) flow/floorplan.tcl flow/pads.tcl flow/macros.tcl $(LAYOUT_COMMON) $(LAYOUT_KIT),$(PNR_VERSION))

$(PNR_DIR)/floorplan.odb: $(PNR_DIR)/floorplan.sha256
	$(call layout_stage,flow/floorplan.tcl,floorplan)

$(PNR_DIR)/scan.sha256: $(PNR_DIR)/floorplan.odb FORCE
	$(call stamp,$(PNR_DIR)/floorplan.odb $(FUNC_SDC) flow/scan_swap.tcl $(LAYOUT_COMMON) $(LAYOUT_KIT),$(PNR_VERSION))

$(PNR_DIR)/scan.odb: $(PNR_DIR)/scan.sha256
	$(call layout_stage,flow/scan_swap.tcl,scan_swap)

$(PNR_DIR)/grid.sha256: $(PNR_DIR)/scan.odb FORCE
	$(call stamp,$(PNR_DIR)/scan.odb $(FUNC_SDC) flow/pdn.tcl $(LAYOUT_COMMON) $(LAYOUT_KIT),$(PNR_VERSION))

$(PNR_DIR)/grid.odb: $(PNR_DIR)/grid.sha256
	$(call layout_stage,flow/pdn.tcl,pdn)

$(PNR_DIR)/placed.sha256: $(PNR_DIR)/grid.odb FORCE
	$(call stamp,$(PNR_DIR)/grid.odb $(FUNC_SDC) flow/place.tcl flow/output_link.tcl flow/scan_stitch.tcl flow/spares.tcl $(LAYOUT_COMMON) $(LAYOUT_KIT),$(PNR_VERSION) PNR_THREADS=$(PNR_THREADS))

$(PNR_DIR)/placed.def: $(PNR_DIR)/placed.sha256
	$(call layout_stage,flow/place.tcl,place)
	@cat $(PNR_DIR)/reports/floorplan.txt
	@cat $(PNR_DIR)/reports/place_groups.txt

$(PNR_DIR)/placed.v: $(PNR_DIR)/placed.def ;

$(PNR_DIR)/image.sha256: $(PNR_DIR)/placed.def FORCE
	$(call stamp,$(PNR_DIR)/placed.def flow/image.tcl flow/settings.tcl,)

$(PNR_DIR)/place.png: $(PNR_DIR)/image.sha256
	env IMAGE_DEF=$(PNR_DIR)/placed.def IMAGE_PNG=$@ $(IMAGE_RUN) flow/image.tcl > $(PNR_DIR)/logs/image.log 2>&1 || { tail -n 20 $(PNR_DIR)/logs/image.log; exit 1; }

# The check passes on the floorplan and on the placed layout, and must fail on each case that
# breaks a floorplan rule.
FLOORPLAN_CASES := $(wildcard tests/cases/floorplan_*.tcl)
CHECK_FLOORPLAN = env LAYOUT_DIR=$(PNR_DIR) $(PNR_RUN) scripts/check_floorplan.tcl

check-floorplan: $(PNR_DIR)/scan.odb $(PNR_DIR)/placed.def
	@mkdir -p $(PNR_DIR)/logs
	@for stage in scan placed; do \
	  env CHECK_DEF=$(PNR_DIR)/$$stage.def $(CHECK_FLOORPLAN) > $(PNR_DIR)/logs/check_$$stage.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|NOTE|  |floorplan check)' $(PNR_DIR)/logs/check_$$stage.log; \
	  if [ $$status -ne 0 ]; then exit $$status; fi; \
	done
	@for case in $(FLOORPLAN_CASES); do \
	  if env CHECK_DEF=$(PNR_DIR)/placed.def CHECK_CASE=$$case $(CHECK_FLOORPLAN) > $(PNR_DIR)/logs/check_case.log 2>&1; then \
	    echo "the floorplan check passed the faulty case $$case"; exit 1; \
	  fi; \
	  grep -E '^FAIL' $(PNR_DIR)/logs/check_case.log | sed "s|^|$$case: |"; \
	done

# The floorplan stage must stop on each layout case, with the message named on the case's
# Expected line. A .sdc case replaces the constraints, a .tcl case alters the design.
LAYOUT_CASES := $(wildcard tests/cases/layout_*.sdc tests/cases/layout_*.tcl)

check-layout-cases: $(SYN_NETLIST)
	@for file in $(LAYOUT_CASES); do \
	  dir=$(PNR_DIR)/cases/$$(basename $$file); mkdir -p $$dir; \
	  case $$file in *.sdc) input="LAYOUT_SDC=$$file";; *) input="LAYOUT_CASE=$$file";; esac; \
	  expected=$$(sed -n 's/^# Expected: //p' $$file); \
	  if env $(LAYOUT_ENV) LAYOUT_DIR=$$dir $$input $(PNR_RUN) flow/floorplan.tcl > $$dir/floorplan.log 2>&1; then \
	    echo "the floorplan stage passed the faulty case $$file"; exit 1; \
	  fi; \
	  if [ -z "$$expected" ] || ! grep -q -F -- "$$expected" $$dir/floorplan.log; then \
	    echo "$$file stopped the floorplan stage, but not with '$$expected':"; tail -n 5 $$dir/floorplan.log; exit 1; \
	  fi; \
	  echo "$$file: $$(grep -m 1 -F -- "$$expected" $$dir/floorplan.log | sed 's/^ *//')"; \
	done

signoff-early: $(PNR_DIR)/placed.def
	$(SIGNOFF) run $(CONFIG) --early $<
