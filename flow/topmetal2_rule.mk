# Planted pairs for the project's TopMetal2 rule, which sign-off's DRC runs beside the kit's deck

TOPMETAL2_DECK   := rules/topmetal2.drc
TOPMETAL2_CASES  := $(BUILD)/topmetal2_rule
TOPMETAL2_PYTHON ?= $(or $(PYTHON_EXE),python3)
TOPMETAL2_JUDGE  := $(TOPMETAL2_PYTHON) tests/cases/topmetal2_lines.py

topmetal2_deck_run = klayout -b -r $(TOPMETAL2_DECK) -rd input=$(abspath $(1)) -rd top_cell=topmetal2_case \
	-rd report=$(abspath $(2))

.PHONY: topmetal2-rule-case

# The rule must mark the three pairs that break it and no other, and the judge must fail on a
# report that is missing or cut short.
topmetal2-rule-case:
	@mkdir -p $(TOPMETAL2_CASES)
	@$(TOPMETAL2_JUDGE) write $(TOPMETAL2_CASES)/pairs.gds
	@rm -f $(TOPMETAL2_CASES)/pairs.lyrdb
	@$(call topmetal2_deck_run,$(TOPMETAL2_CASES)/pairs.gds,$(TOPMETAL2_CASES)/pairs.lyrdb) \
	  > $(TOPMETAL2_CASES)/pairs.log 2>&1 || { tail -n 20 $(TOPMETAL2_CASES)/pairs.log; exit 1; }
	@if grep -E '^ERROR' $(TOPMETAL2_CASES)/pairs.log; then exit 1; fi
	@$(TOPMETAL2_JUDGE) judge $(TOPMETAL2_CASES)/pairs.lyrdb
	@head -c 600 $(TOPMETAL2_CASES)/pairs.lyrdb > $(TOPMETAL2_CASES)/cut_short.lyrdb
	@for report in $(TOPMETAL2_CASES)/missing.lyrdb $(TOPMETAL2_CASES)/cut_short.lyrdb; do \
	  if $(TOPMETAL2_JUDGE) judge $$report > $(TOPMETAL2_CASES)/report.txt; then \
	    echo "the TopMetal2 case passed the report $$report"; exit 1; \
	  fi; \
	  echo "$$(basename $$report): $$(grep '^FAIL' $(TOPMETAL2_CASES)/report.txt)"; \
	done
