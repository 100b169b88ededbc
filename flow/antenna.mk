# Stricter antenna check of a GDS, and its planted faults

ANTENNA_GDS     ?= $(CHIP_GDS)
ANTENNA_TOP     ?= $(TOP)
ANTENNA_NAME    ?= $(subst /,_,$(patsubst /%,%,$(patsubst $(BUILD)/%,%,$(basename $(ANTENNA_GDS)))))
ANTENNA_DIR     := $(BUILD)/antenna/$(ANTENNA_NAME)
ANTENNA_THREADS ?= 4
ANTENNA_PYTHON  ?= $(or $(PYTHON_EXE),python3)

# The kit's deck counts a net as protected when any diffusion joins it on any layer, which passes
# a long lower-metal wire whose driver is reached only through a higher metal. The copy counts a
# layer's area unless a diode joins the gate by that layer, and judges every net by Ant.b (200).
KIT_RULE_DECKS := $(KLAYOUT_TECH)/tech/drc/rule_decks
STRICT_DECK    := $(BUILD)/antenna/strict_antenna.drc

# A marker of this copy may stand up to a ratio of 220, against the deck's 200.
ANTENNA_RATIO_LIMIT ?= 220

ANTENNA_JUDGE = $(ANTENNA_PYTHON) scripts/antenna_markers.py --top $(1) --ratio-limit $(ANTENNA_RATIO_LIMIT) --report $(2)
antenna_deck_run = $(KLAYOUT_RUN) -b -r $(STRICT_DECK) -rd input=$(abspath $(1)) -rd topcell=$(2) \
	-rd report=$(abspath $(3)) -rd threads=$(ANTENNA_THREADS)

.PHONY: antenna-strict antenna-strict-case

# deck from the kit at run time
$(STRICT_DECK): $(KIT_RULE_DECKS)/antenna.drc
	@mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
		-e "s|^ *script_dir = .*|script_dir = '$(KIT_RULE_DECKS)'|" $< > $@.new
	@for edit in "put('has_diode', 0)" '"d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(' "script_dir = '"; do \
	  grep -q -F "$$edit" $@.new || { echo "FAIL the kit's antenna deck no longer takes the edit $$edit"; rm -f $@.new; exit 1; }; \
	done
	@mv $@.new $@

# The deck runs again only when the GDS, the deck or the tool changes.
$(ANTENNA_DIR)/inputs.sha256: $(STRICT_DECK) FORCE
	@test -f $(ANTENNA_GDS) || { echo "FAIL no GDS at $(ANTENNA_GDS)"; exit 1; }
	$(call stamp,$(ANTENNA_GDS) $(STRICT_DECK),$(KLAYOUT_VERSION) $(ANTENNA_TOP))

# KLayout exits 0 when the deck fails to write its report, so the log is searched as well.
$(ANTENNA_DIR)/antenna.lyrdb: $(ANTENNA_DIR)/inputs.sha256 $(STRICT_DECK)
	@rm -f $@
	/usr/bin/time -f 'antenna deck: %e s, %M kB' -o $(ANTENNA_DIR)/time.txt \
		$(call antenna_deck_run,$(ANTENNA_GDS),$(ANTENNA_TOP),$@) > $(ANTENNA_DIR)/antenna.log 2>&1 \
		|| { tail -n 20 $(ANTENNA_DIR)/antenna.log; exit 1; }
	@if grep -E '^ERROR' $(ANTENNA_DIR)/antenna.log; then exit 1; fi
	@cat $(ANTENNA_DIR)/time.txt

antenna-strict: $(ANTENNA_DIR)/antenna.lyrdb
	@$(call ANTENNA_JUDGE,$(ANTENNA_TOP),$<) > $(ANTENNA_DIR)/summary.txt; status=$$?; \
	  echo "$(ANTENNA_GDS)"; cat $(ANTENNA_DIR)/summary.txt; exit $$status

# Planted faults: the check must fail on both long wires, on a missing GDS and on a report that is
# missing or cut short, and pass the same wire when its driver joins it on Metal2.
ANTENNA_CASES     := $(BUILD)/antenna/cases
ANTENNA_BAD_CASES := antenna_floating_gate antenna_late_driver
STD_CELL_GDS      := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds

antenna-strict-case: $(STRICT_DECK)
	@mkdir -p $(ANTENNA_CASES)
	@$(ANTENNA_PYTHON) tests/cases/antenna_wires.py $(STD_CELL_GDS) $(ANTENNA_CASES) > $(ANTENNA_CASES)/cases.log
	@for case in $(ANTENNA_BAD_CASES) antenna_driven_wire; do \
	  rm -f $(ANTENNA_CASES)/$$case.lyrdb; \
	  $(call antenna_deck_run,$(ANTENNA_CASES)/$$case.gds,antenna_case,$(ANTENNA_CASES)/$$case.lyrdb) \
	    > $(ANTENNA_CASES)/$$case.log 2>&1 || { tail -n 20 $(ANTENNA_CASES)/$$case.log; exit 1; }; \
	  if grep -E '^ERROR' $(ANTENNA_CASES)/$$case.log; then exit 1; fi; \
	done
	@for case in $(ANTENNA_BAD_CASES); do \
	  if $(call ANTENNA_JUDGE,antenna_case,$(ANTENNA_CASES)/$$case.lyrdb) > $(ANTENNA_CASES)/$$case.txt; then \
	    echo "the antenna check passed the faulty case $$case"; exit 1; \
	  fi; \
	  grep -q -E '^Ant\.b_Metal2 +[1-9]' $(ANTENNA_CASES)/$$case.txt \
	    || { echo "$$case failed, but with no marker on Ant.b_Metal2:"; cat $(ANTENNA_CASES)/$$case.txt; exit 1; }; \
	  echo "$$case: $$(grep '^FAIL' $(ANTENNA_CASES)/$$case.txt)"; \
	done
	@$(call ANTENNA_JUDGE,antenna_case,$(ANTENNA_CASES)/antenna_driven_wire.lyrdb) > $(ANTENNA_CASES)/antenna_driven_wire.txt \
	  || { cat $(ANTENNA_CASES)/antenna_driven_wire.txt; echo "the antenna check failed the clean case antenna_driven_wire"; exit 1; }
	@echo "antenna_driven_wire: $$(grep '^PASS' $(ANTENNA_CASES)/antenna_driven_wire.txt)"
	@head -c 2000 $(ANTENNA_CASES)/antenna_floating_gate.lyrdb > $(ANTENNA_CASES)/cut_short.lyrdb
	@for report in $(ANTENNA_CASES)/missing.lyrdb $(ANTENNA_CASES)/cut_short.lyrdb; do \
	  if $(call ANTENNA_JUDGE,antenna_case,$$report) > $(ANTENNA_CASES)/report.txt; then \
	    echo "the antenna check passed the report $$report"; exit 1; \
	  fi; \
	  echo "$$(basename $$report): $$(grep '^FAIL' $(ANTENNA_CASES)/report.txt)"; \
	done
	@if $(MAKE) --no-print-directory antenna-strict ANTENNA_GDS=$(ANTENNA_CASES)/missing.gds > $(ANTENNA_CASES)/missing.log 2>&1; then \
	  echo "the antenna check passed without a GDS"; exit 1; \
	fi; echo "missing.gds: $$(grep -m 1 '^FAIL' $(ANTENNA_CASES)/missing.log)"
