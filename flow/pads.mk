# Pad ring and bonding table against the 64-lead QFN, and the bonding diagram

PADS_DIR    := $(BUILD)/pads
PADS_DEF    ?= $(BUILD)/pnr/placed.def
BONDING     := doc/bonding.csv
PADS_PYTHON ?= $(or $(PYTHON_EXE),python3)
PAD_LEFS    := $(addprefix $(FLOW_HOME)/platforms/ihp-sg13g2/lef/,sg13g2_io.lef bondpad_70x70.lef)
PAD_INPUTS  := --lef $(PAD_LEFS) --settings flow/settings.tcl --interface doc/interface.rst

CHECK_PADS = $(PADS_PYTHON) scripts/check_pads.py $(PAD_INPUTS)
BONDING_CASES := $(wildcard tests/cases/bonding_*.csv)
PAD_DEF_CASES := $(wildcard tests/cases/pads_*.sed)

.PHONY: check-pads bonding-diagram

# The check must pass on the layout and the table, and fail on every faulty case with the item
# named on the case's Expected line, and on a layout that it cannot read.
check-pads: $(PADS_DEF)
	@mkdir -p $(PADS_DIR)/cases
	@$(CHECK_PADS) --def $(PADS_DEF) --bonding $(BONDING) --tables $(PADS_DIR)/pad_tables.rst \
	  > $(PADS_DIR)/check.log 2>&1; status=$$?; cat $(PADS_DIR)/check.log; exit $$status
	@for case in $(BONDING_CASES) $(PAD_DEF_CASES); do \
	  log=$(PADS_DIR)/cases/$$(basename $$case).log; \
	  case $$case in \
	    *.csv) inputs="--def $(PADS_DEF) --bonding $$case";; \
	    *) sed -f $$case $(PADS_DEF) > $(PADS_DIR)/cases/case.def; inputs="--def $(PADS_DIR)/cases/case.def --bonding $(BONDING)";; \
	  esac; \
	  if $(CHECK_PADS) $$inputs > $$log 2>&1; then echo "the pad check passed the faulty case $$case"; exit 1; fi; \
	  expected=$$(sed -n 's/^# Expected: //p' $$case); \
	  if [ -z "$$expected" ] || ! grep -q -F -- "$$expected" $$log; then \
	    echo "$$case failed, but not with '$$expected':"; grep -E '^FAIL' $$log; exit 1; \
	  fi; \
	  echo "$$case: $$(grep -m 1 -F -- "$$expected" $$log)"; \
	done
	@if $(CHECK_PADS) --def $(PADS_DIR)/missing.def --bonding $(BONDING) > $(PADS_DIR)/cases/missing.log 2>&1; then \
	  echo "the pad check passed without a layout"; exit 1; \
	fi; echo "missing layout: $$(grep -m 1 '^FAIL' $(PADS_DIR)/cases/missing.log)"

bonding-diagram: $(PADS_DIR)/bonding.png

$(PADS_DIR)/bonding.sha256: $(PADS_DEF) FORCE
	$(call stamp,$(PADS_DEF) $(BONDING) $(PAD_LEFS) flow/settings.tcl doc/interface.rst scripts/check_pads.py scripts/bonding_diagram.py,)

$(PADS_DIR)/bonding.png: $(PADS_DIR)/bonding.sha256
	$(PADS_PYTHON) scripts/bonding_diagram.py $(PAD_INPUTS) --def $(PADS_DEF) --bonding $(BONDING) --out $@ \
	  > $(PADS_DIR)/bonding.log 2>&1 || { cat $(PADS_DIR)/bonding.log; exit 1; }
	@tail -n 1 $(PADS_DIR)/bonding.log
