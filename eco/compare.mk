# Release 2.1 only. The build no longer includes this file, since release 2.2 lays revision 4 out
# anew, and it runs in the tree of commit aa5a61a.
# Layer-by-layer comparison of the released GDS and the ECO GDS

GDS_BASE            ?= $(CHIP_GDS)
GDS_REVISED         ?= $(ECO_GDS)
GDS_TOP             ?= $(TOP)
GDS_COMPARE_DIR     ?= $(ECO_DIR)/compare
GDS_COMPARE_THREADS ?= 4
GDS_COMPARE_TILE    ?= 125
GDS_COMPARE_PYTHON  ?= $(or $(PYTHON_EXE),python3)
GDS_LAYER_NAMES     := $(KLAYOUT_TECH)/tech/sg13g2.lyp

# A metal-only ECO routed on Metal1 to Metal3 may change these layers, fill included, and no other.
GDS_ALLOWED ?= Metal1 Via1 Metal2 Via2 Metal3

# base, revised, report stem, allowed layers, top cell
gds_compare_run = $(KLAYOUT_RUN) -b -r scripts/gds_compare.py -rd base=$(1) -rd revised=$(2) \
	-rd report=$(3).txt -rd xor=$(3)_xor.gds -rd allowed="$(4)" -rd top=$(or $(5),$(GDS_TOP)) \
	-rd layers=$(GDS_LAYER_NAMES) -rd threads=$(GDS_COMPARE_THREADS) -rd tile=$(GDS_COMPARE_TILE)

.PHONY: eco-gds-compare eco-gds-compare-case

# The comparison passes only when KLayout exits 0 and the report ends in PASS.
eco-gds-compare:
	@mkdir -p $(GDS_COMPARE_DIR)
	@rm -f $(GDS_COMPARE_DIR)/layers.txt
	@/usr/bin/time -f 'GDS comparison: %e s, %M kB' -o $(GDS_COMPARE_DIR)/time.txt \
	  $(call gds_compare_run,$(GDS_BASE),$(GDS_REVISED),$(GDS_COMPARE_DIR)/layers,$(GDS_ALLOWED)) \
	  > $(GDS_COMPARE_DIR)/compare.log 2>&1; status=$$?; \
	grep -E '^(base|revised) |differs|^(differing|PASS|FAIL)' $(GDS_COMPARE_DIR)/layers.txt 2>/dev/null \
	  || tail -n 20 $(GDS_COMPARE_DIR)/compare.log; \
	tail -n 1 $(GDS_COMPARE_DIR)/time.txt; \
	test $$status -eq 0 && tail -n 1 $(GDS_COMPARE_DIR)/layers.txt | grep -q '^PASS'

# Planted cases on copies of the base GDS. Squares on Activ, Metal4, TopMetal1 fill and a layer that
# the kit does not name must fail by exactly those layers (TopMetal1 shows that Metal1 does not
# allow it), and squares on Metal2 and on Metal3 fill must pass. A missing GDS, a missing top cell
# and an allowed name that is no layer must each stop the comparison.
GDS_CASES := $(GDS_COMPARE_DIR)/cases

GDS_PLANTED_BASE    := 1/0 50/0 126/22 255/0
GDS_PLANTED_BASE_IS := FAIL layers outside the allowed list differ: Activ.drawing 1/0, Metal4.drawing 50/0, TopMetal1.filler 126/22, 255/0
GDS_PLANTED_METAL    := 10/0 30/22
GDS_PLANTED_METAL_IS := PASS only allowed layers differ: Metal2.drawing 10/0, Metal3.filler 30/22

gds_case_verdict = tail -n 1 $(GDS_CASES)/$(1).txt 2>/dev/null

eco-gds-compare-case:
	@mkdir -p $(GDS_CASES)
	$(GDS_COMPARE_PYTHON) tests/cases/gds_planted.py $(GDS_BASE) $(GDS_CASES)/planted_base.gds $(GDS_TOP) $(GDS_PLANTED_BASE)
	$(GDS_COMPARE_PYTHON) tests/cases/gds_planted.py $(GDS_BASE) $(GDS_CASES)/planted_metal.gds $(GDS_TOP) $(GDS_PLANTED_METAL)
	@rm -f $(GDS_CASES)/*.txt
	@/usr/bin/time -f 'planted_base: %e s, %M kB' -o $(GDS_CASES)/planted_base.time \
	  $(call gds_compare_run,$(GDS_BASE),$(GDS_CASES)/planted_base.gds,$(GDS_CASES)/planted_base,$(GDS_ALLOWED)) \
	  > $(GDS_CASES)/planted_base.log 2>&1; status=$$?; \
	verdict="$$($(call gds_case_verdict,planted_base))"; \
	if [ $$status -eq 0 ]; then echo "the comparison passed squares planted on $(GDS_PLANTED_BASE)"; exit 1; fi; \
	if [ $$status -ne 1 ] || [ "$$verdict" != "$(GDS_PLANTED_BASE_IS)" ]; then \
	  echo "planted_base failed, but not by exactly the planted layers (exit $$status):"; \
	  tail -n 20 $(GDS_CASES)/planted_base.log; exit 1; \
	fi; \
	echo "planted_base: $$verdict"; tail -n 1 $(GDS_CASES)/planted_base.time
	@/usr/bin/time -f 'planted_metal: %e s, %M kB' -o $(GDS_CASES)/planted_metal.time \
	  $(call gds_compare_run,$(GDS_BASE),$(GDS_CASES)/planted_metal.gds,$(GDS_CASES)/planted_metal,$(GDS_ALLOWED)) \
	  > $(GDS_CASES)/planted_metal.log 2>&1; status=$$?; \
	verdict="$$($(call gds_case_verdict,planted_metal))"; \
	if [ $$status -ne 0 ] || [ "$$verdict" != "$(GDS_PLANTED_METAL_IS)" ]; then \
	  echo "the comparison did not pass squares planted on the allowed $(GDS_PLANTED_METAL) (exit $$status):"; \
	  tail -n 20 $(GDS_CASES)/planted_metal.log; exit 1; \
	fi; \
	echo "planted_metal: $$verdict"; tail -n 1 $(GDS_CASES)/planted_metal.time
	@$(call gds_compare_run,$(GDS_BASE),$(GDS_CASES)/missing.gds,$(GDS_CASES)/missing,$(GDS_ALLOWED)) \
	  > $(GDS_CASES)/missing.log 2>&1 && { echo "the comparison passed without a revised GDS"; exit 1; }; \
	echo "missing: $$($(call gds_case_verdict,missing))"
	@$(call gds_compare_run,$(GDS_BASE),$(GDS_CASES)/planted_metal.gds,$(GDS_CASES)/no_top,$(GDS_ALLOWED),$(GDS_TOP)_absent) \
	  > $(GDS_CASES)/no_top.log 2>&1 && { echo "the comparison passed without its top cell"; exit 1; }; \
	echo "no_top: $$($(call gds_case_verdict,no_top))"
	@$(call gds_compare_run,$(GDS_BASE),$(GDS_CASES)/planted_metal.gds,$(GDS_CASES)/unknown_name,$(GDS_ALLOWED) Metal6) \
	  > $(GDS_CASES)/unknown_name.log 2>&1 && { echo "the comparison passed an allowed name that is no layer"; exit 1; }; \
	echo "unknown_name: $$($(call gds_case_verdict,unknown_name))"
	@for case in missing no_top unknown_name; do \
	  $(call gds_case_verdict,$$case) | grep -q '^FAIL cannot compare' \
	    || { echo "$$case stopped without its reason in the report"; exit 1; }; \
	done
