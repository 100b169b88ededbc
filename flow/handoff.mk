# Hand-off views of the chip, built from the final routed database

# layout and views
# Each set of views comes from one layout folder, with the sign-off configuration that judges
# it. The defaults are the chip's layout. Another layout gets its views by running handoff-views
# with HANDOFF_LAYOUT, HANDOFF_CONFIG and HANDOFF_DIR of its own.
HANDOFF_LAYOUT ?= $(PNR_DIR)
HANDOFF_CONFIG ?= $(CONFIG)
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_CORNERS := slow typ fast
VIEW_PYTHON ?= $(or $(PYTHON_EXE),python3)
VIEW_CHECK_RUN ?= openroad -no_init -threads $(PNR_THREADS) -exit

# corner names of the sign-off configuration
extraction_corner_slow := slow_1p08V_125C
extraction_corner_typ := typ_1p20V_25C
extraction_corner_fast := fast_1p32V_m40C

HANDOFF_SDC := $(HANDOFF_DIR)/$(notdir $(FUNC_SDC)) $(HANDOFF_DIR)/$(notdir $(SHIFT_SDC))
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib)
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).spef)
HANDOFF_VIEWS := $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).v \
	$(HANDOFF_DIR)/$(TOP)_power.v $(HANDOFF_LIBS) $(HANDOFF_SPEFS) $(HANDOFF_SDC)

VIEW_ENV := LAYOUT_DIR=$(HANDOFF_LAYOUT) VIEW_DIR=$(HANDOFF_WORK)
ABSTRACT_CASES := $(wildcard tests/cases/abstract_*.sed)
MODEL_CASES := $(wildcard tests/cases/model_*.sed)

.PHONY: handoff handoff-views

handoff: handoff-views

handoff-views: $(HANDOFF_DIR)/views.log

# extraction of the final stage
$(PNR_DIR)/final.spef: $(PNR_DIR)/final.def ;

# GDS as sign-off judges it
$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_LAYOUT)/$(TOP).gds
	@mkdir -p $(@D)
	cp $< $@

# SDC of each mode, with the files that it sources
$(HANDOFF_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@
	@for file in $$(sed -n 's/^[[:space:]]*source[[:space:]]\+\([^[:space:];]*\).*/\1/p' $<); do \
	  mkdir -p $(HANDOFF_DIR)/$$(dirname $$file) && cp $$file $(HANDOFF_DIR)/$$file || exit 1; \
	done

# The abstract and both netlists come from one session on the final database.
$(HANDOFF_WORK)/views.sha256: $(HANDOFF_LAYOUT)/final.def FORCE
	$(call stamp,$(HANDOFF_LAYOUT)/final.odb flow/chip_views.tcl flow/settings.tcl $(LAYOUT_SETTINGS_FILES),$(PNR_VERSION))

$(HANDOFF_WORK)/abstract.lef: $(HANDOFF_WORK)/views.sha256
	env $(VIEW_ENV) $(PNR_RUN) flow/chip_views.tcl > $(HANDOFF_WORK)/chip_views.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/chip_views.log; exit 1; }

$(HANDOFF_WORK)/$(TOP).v $(HANDOFF_WORK)/$(TOP)_power.v: $(HANDOFF_WORK)/abstract.lef ;

$(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_power.v: $(HANDOFF_DIR)/%: $(HANDOFF_WORK)/%
	cp $< $@

# The pins are opened in the obstructions, and the abstract must then agree with the DEF's
# ports. The check must fail on every faulty case of tests/cases, and without a LEF.
CHECK_ABSTRACT = $(VIEW_PYTHON) scripts/check_abstract.py --def $(HANDOFF_LAYOUT)/final.def --top $(TOP)

$(HANDOFF_DIR)/$(TOP).lef: $(HANDOFF_WORK)/abstract.lef scripts/open_pins.py scripts/check_abstract.py $(ABSTRACT_CASES)
	$(VIEW_PYTHON) scripts/open_pins.py $< --out $@.new
	@$(CHECK_ABSTRACT) --lef $@.new > $(HANDOFF_WORK)/check_abstract.log 2>&1; \
	  status=$$?; cat $(HANDOFF_WORK)/check_abstract.log; exit $$status
	@for case in $(ABSTRACT_CASES); do \
	  sed -f $$case $@.new > $(HANDOFF_WORK)/case.lef; \
	  if $(CHECK_ABSTRACT) --lef $(HANDOFF_WORK)/case.lef > $(HANDOFF_WORK)/case.log 2>&1; then \
	    echo "the abstract check passed the faulty case $$case"; exit 1; \
	  fi; \
	  expected=$$(sed -n 's/^# Expected: //p' $$case); \
	  if [ -z "$$expected" ] || ! grep -q -F -- "$$expected" $(HANDOFF_WORK)/case.log; then \
	    echo "$$case failed, but not with '$$expected':"; grep '^FAIL' $(HANDOFF_WORK)/case.log; exit 1; \
	  fi; \
	  echo "$$case: $$(grep -m 1 -F -- "$$expected" $(HANDOFF_WORK)/case.log)"; \
	done
	@if $(CHECK_ABSTRACT) --lef $(HANDOFF_WORK)/missing.lef > $(HANDOFF_WORK)/case.log 2>&1; then \
	  echo "the abstract check passed without a LEF"; exit 1; \
	fi; echo "missing LEF: $$(grep -m 1 '^FAIL' $(HANDOFF_WORK)/case.log)"
	mv $@.new $@

# Parasitics are those that sign-off extracts and times, one file per corner. The nets from the
# ports to their pads have no wire and no entry there, so the final stage's entries for them,
# with their pins alone, are added. They are the entries of the final SPEF that name a port.
# Sign-off takes the DEF from its configuration, which must therefore name this set's layout.
$(HANDOFF_WORK)/extraction.sha256: $(HANDOFF_LAYOUT)/final.def FORCE
	$(call stamp,$(HANDOFF_LAYOUT)/final.def $(HANDOFF_CONFIG),$(shell $(SIGNOFF) --version 2>/dev/null))

$(HANDOFF_WORK)/extraction/report.json: $(HANDOFF_WORK)/extraction.sha256
	@config_def=$$(sed -n 's/^def *= *"\(.*\)"/\1/p' $(HANDOFF_CONFIG)); \
	  if [ "$$config_def" != "$(HANDOFF_LAYOUT)/final.def" ]; then \
	    echo "$(HANDOFF_CONFIG) names the DEF '$$config_def', not $(HANDOFF_LAYOUT)/final.def"; exit 1; \
	  fi
	$(SIGNOFF) run $(HANDOFF_CONFIG) --only parasitics --out $(HANDOFF_WORK)/extraction

$(HANDOFF_WORK)/port_nets.spef: $(HANDOFF_LAYOUT)/final.spef
	@mkdir -p $(@D)
	awk '/^\*D_NET / { section = $$0; port = 0; next } \
	  section != "" { section = section "\n" $$0; port = port || /^\*P /; \
	    if ($$0 == "*END") { if (port) print "\n" section; section = "" } }' $< > $@
	@test -s $@ || { echo "$< has no port nets"; exit 1; }

$(HANDOFF_DIR)/$(TOP)_%.spef: $(HANDOFF_WORK)/extraction/report.json $(HANDOFF_WORK)/port_nets.spef
	cat $(HANDOFF_WORK)/extraction/parasitics/$(extraction_corner_$*).spef $(HANDOFF_WORK)/port_nets.spef > $@

# Timing models of the functional mode, each corner in a session of its own. Their constraints
# leave out the board's driving cell, because the model writer would count it into every input
# arc, and the chip's integrator times the ports with its own drivers.
MODEL_SDC := $(HANDOFF_WORK)/timing_model.sdc

$(MODEL_SDC): $(FUNC_SDC)
	@mkdir -p $(@D)
	awk '/^[[:space:]]*set_driving_cell/ { dropping = 1 } dropping { dropping = /\\$$/; next } { print }' $< > $@
	@if grep -q set_driving_cell $@; then echo "$@ still sets a driving cell"; exit 1; fi

$(HANDOFF_DIR)/$(TOP)_%.lib: $(HANDOFF_DIR)/$(TOP)_%.spef $(MODEL_SDC) flow/timing_model.tcl flow/settings.tcl $(LAYOUT_SETTINGS_FILES)
	env $(VIEW_ENV) VIEW_CORNER=$* VIEW_SDC=$(MODEL_SDC) VIEW_SPEF=$< VIEW_LIB=$@ \
	  VIEW_FLAT=$(HANDOFF_WORK)/timing_model_$*.flat \
	  $(PNR_RUN) flow/timing_model.tcl > $(HANDOFF_WORK)/timing_model_$*.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(HANDOFF_WORK)/timing_model_$*.log; exit 1; }

# flat arrivals at the output link's pins, from the same session
$(HANDOFF_WORK)/timing_model_%.flat: $(HANDOFF_DIR)/$(TOP)_%.lib ;

# Every view is read back by the open timer. The parasitics must also fail without the port
# nets, so that a check that cannot see a missing net does not pass. The output link of each
# model must match the flat arrivals of its session and meet the receiver's window, and that
# check must fail on every faulty case of tests/cases and without the arrivals.
view_check = env VIEW_CHECK=$(1) $(2) $(VIEW_CHECK_RUN) scripts/check_views.tcl
arcs_check = $(call view_check,arcs,VIEW_LEF=$(HANDOFF_DIR)/$(TOP).lef VIEW_LIB=$(1) VIEW_FLAT=$(2))
HANDOFF_FLATS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/timing_model_$(corner).flat)

$(HANDOFF_DIR)/views.log: $(HANDOFF_VIEWS) $(HANDOFF_FLATS) scripts/check_views.tcl $(MODEL_CASES)
	@$(call view_check,models,VIEW_LEF=$(HANDOFF_DIR)/$(TOP).lef VIEW_LIBS="$(HANDOFF_LIBS)") > $@.run 2>&1 \
	  || { grep -E '^(PASS|FAIL|Error)' $@.run; exit 1; }
	@for corner in $(HANDOFF_CORNERS); do \
	  $(call arcs_check,$(HANDOFF_DIR)/$(TOP)_$$corner.lib,$(HANDOFF_WORK)/timing_model_$$corner.flat) >> $@.run 2>&1 \
	    || { grep -E '^(PASS|FAIL|Error)' $@.run; exit 1; }; \
	done
	@for case in $(MODEL_CASES); do \
	  sed -f $$case $(HANDOFF_DIR)/$(TOP)_slow.lib > $(HANDOFF_WORK)/case.lib; \
	  if $(call arcs_check,$(HANDOFF_WORK)/case.lib,$(HANDOFF_WORK)/timing_model_slow.flat) > $(HANDOFF_WORK)/case.log 2>&1; then \
	    echo "the model check passed the faulty case $$case"; exit 1; \
	  fi; \
	  expected=$$(sed -n 's/^# Expected: //p' $$case); \
	  if [ -z "$$expected" ] || ! grep -q -F -- "$$expected" $(HANDOFF_WORK)/case.log; then \
	    echo "$$case failed, but not with '$$expected':"; grep -E '^(FAIL|Error)' $(HANDOFF_WORK)/case.log; exit 1; \
	  fi; \
	  echo "$$case: $$(grep -m 1 -F -- "$$expected" $(HANDOFF_WORK)/case.log)"; \
	done
	@if $(call arcs_check,$(HANDOFF_DIR)/$(TOP)_slow.lib,$(HANDOFF_WORK)/missing.flat) > $(HANDOFF_WORK)/case.log 2>&1; then \
	  echo "the model check passed without flat arrivals"; exit 1; \
	fi; echo "missing flat arrivals: $$(grep -m 1 '^FAIL' $(HANDOFF_WORK)/case.log)"
	@$(call view_check,supplies,VIEW_NETLIST=$(HANDOFF_DIR)/$(TOP)_power.v) >> $@.run 2>&1 \
	  || { grep -E '^(PASS|FAIL|Error)' $@.run; exit 1; }
	@for spef in $(HANDOFF_SPEFS); do \
	  $(call view_check,netlist,VIEW_NETLIST=$(HANDOFF_DIR)/$(TOP).v VIEW_SPEF=$$spef) >> $@.run 2>&1 \
	    || { grep -E '^(PASS|FAIL|Error)' $@.run; exit 1; }; \
	done
	@if grep -E 'WARNING (STA|ODB|ORD)' $@.run | grep -v ORD-2011; then echo "warnings while reading the views"; exit 1; fi
	@if $(call view_check,netlist,VIEW_NETLIST=$(HANDOFF_DIR)/$(TOP).v \
	  VIEW_SPEF=$(HANDOFF_WORK)/extraction/parasitics/$(extraction_corner_slow).spef) > $(HANDOFF_WORK)/case.log 2>&1; then \
	  echo "the read-back passed parasitics without the port nets"; exit 1; \
	fi
	@echo "without the port nets: $$(grep -m 1 '^FAIL' $(HANDOFF_WORK)/case.log)"
	@grep -E '^(PASS|FAIL)' $@.run
	@mv $@.run $@

# Hand-off documents
# They are made from a finished layout and sign-off run, which this target never rebuilds. Each
# input is read as it stands, and a missing one fails the target. RUN_COMMIT names the commit that
# the run was built from, and must be given when BUILD comes from another checkout. DOC_LAYOUT
# with SIGNOFF_OUT name another layout than the chip's.
# TIMING_DOC_OUT and CLOCK_DOC_OUT send the two generated documents elsewhere.
DOC_LAYOUT ?= $(PNR_DIR)
SIGNOFF_OUT ?= $(BUILD)/signoff/kumara
RUN_COMMIT ?= $(shell git rev-parse --short HEAD)
DOCS_DIR ?= $(BUILD)/handoff_docs
TIMING_DOC_OUT ?= doc/timing.rst
CLOCK_DOC_OUT ?= doc/clock_report.rst
DOC_TARGET ?= make handoff-docs
DOC_CHIP ?= Kumara-SCC
TIMING_DIR := $(DOCS_DIR)/timing
TIMING_MODES := func shift
timing_sdc_func := $(FUNC_SDC)
timing_sdc_shift := $(SHIFT_SDC)
TIMING_REPORTS := $(foreach mode,$(TIMING_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(TIMING_DIR)/$(mode)_$(corner).txt))
CLOCK_REPORTS = $(foreach corner,$(CLOCK_CORNERS),$(DOC_LAYOUT)/reports/clock_$(corner).txt)
DOC_PADS_DIR := $(DOCS_DIR)/pads
timing_mode = $(word 1,$(subst _, ,$*))
timing_corner = $(word 2,$(subst _, ,$*))

.PHONY: handoff-docs flat-timing timing-doc

flat-timing: $(TIMING_REPORTS)

# one session for each mode and corner, on the final database with sign-off's extraction
$(TIMING_DIR)/%.txt: FORCE
	@mkdir -p $(@D)
	env LAYOUT_DIR=$(DOC_LAYOUT) TIMING_MODE=$(timing_mode) TIMING_CORNER=$(timing_corner) TIMING_SDC=$(timing_sdc_$(timing_mode)) \
	  TIMING_SPEF=$(SIGNOFF_OUT)/parasitics/$(extraction_corner_$(timing_corner)).spef TIMING_REPORT=$@ \
	  $(PNR_RUN) scripts/flat_timing.tcl > $(TIMING_DIR)/$*.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(TIMING_DIR)/$*.log; exit 1; }
	@grep -E '^worst' $@ | sed 's|^|$*: |'

# The pad check runs on the final layout, and every table that it writes must stand in the
# integration notes as written. The final DEF is marked old for the check, because the stamps of
# a build made from another checkout name other paths, and the layout would otherwise be rebuilt.
PAD_TABLES_DOC ?= doc/integration.rst
PAD_TABLES_IN_DOC = $(VIEW_PYTHON) -c 'import sys; doc = open(sys.argv[2]).read(); \
	missing = [block for block in open(sys.argv[1]).read().split("\n\n") if block.strip() not in doc]; \
	print(*missing[:1]); sys.exit(bool(missing))'

# The flat figures must agree with sign-off's before the timing document is written. The check
# must fail on every faulty case of tests/cases, each a change to the one flat report that it
# names, and without the reports.
TIMING_DOC = $(VIEW_PYTHON) scripts/timing_doc.py --signoff $(SIGNOFF_OUT)/report.json --commit $(RUN_COMMIT) \
	--target "$(DOC_TARGET)" --title "$(DOC_CHIP) flat timing"
TIMING_CASES := $(wildcard tests/cases/agreement_*.sed)
TIMING_CASE_DIR := $(TIMING_DIR)/cases

timing-doc: flat-timing
	@mkdir -p $(TIMING_CASE_DIR)
	@for case in $(TIMING_CASES); do \
	  report=$$(sed -n 's/^# Report: //p' $$case); \
	  if [ -z "$$report" ] || [ ! -f $(TIMING_DIR)/$$report.txt ]; then echo "$$case names no report of $(TIMING_DIR)"; exit 1; fi; \
	  cp $(TIMING_REPORTS) $(TIMING_CASE_DIR)/; \
	  sed -f $$case $(TIMING_DIR)/$$report.txt > $(TIMING_CASE_DIR)/$$report.txt; \
	  if $(TIMING_DOC) --reports $(TIMING_CASE_DIR) --out $(TIMING_CASE_DIR)/timing.rst > $(TIMING_CASE_DIR)/case.log 2>&1; then \
	    echo "the agreement check passed the faulty case $$case"; exit 1; \
	  fi; \
	  expected=$$(sed -n 's/^# Expected: //p' $$case); \
	  if [ -z "$$expected" ] || ! grep -q -F -- "$$expected" $(TIMING_CASE_DIR)/case.log; then \
	    echo "$$case failed, but not with '$$expected':"; grep '^FAIL' $(TIMING_CASE_DIR)/case.log; exit 1; \
	  fi; \
	  echo "$$case: $$(grep -m 1 -F -- "$$expected" $(TIMING_CASE_DIR)/case.log)"; \
	done
	@if $(TIMING_DOC) --reports $(TIMING_CASE_DIR)/missing --out $(TIMING_CASE_DIR)/timing.rst > $(TIMING_CASE_DIR)/case.log 2>&1; then \
	  echo "the agreement check passed without flat reports"; exit 1; \
	fi; echo "missing flat reports: $$(grep -m 1 '^FAIL' $(TIMING_CASE_DIR)/case.log)"
	$(TIMING_DOC) --reports $(TIMING_DIR) --out $(TIMING_DOC_OUT)

handoff-docs: timing-doc
	$(VIEW_PYTHON) scripts/clock_doc.py --reports $(CLOCK_REPORTS) --commit $(RUN_COMMIT) --out $(CLOCK_DOC_OUT) \
	  --target "$(DOC_TARGET)" --title "$(DOC_CHIP) clock report"
	$(MAKE) --no-print-directory check-pads bonding-diagram PADS_DEF=$(DOC_LAYOUT)/final.def PADS_DIR=$(DOC_PADS_DIR) \
	  -o $(DOC_LAYOUT)/final.def
	@$(PAD_TABLES_IN_DOC) $(DOC_PADS_DIR)/pad_tables.rst $(PAD_TABLES_DOC) > $(DOC_PADS_DIR)/tables.log \
	  || { echo "$(PAD_TABLES_DOC) lacks this table of $(DOC_LAYOUT)/final.def:"; cat $(DOC_PADS_DIR)/tables.log; exit 1; }
	@echo "pad tables of $(DOC_LAYOUT)/final.def: each one as in $(PAD_TABLES_DOC)"
