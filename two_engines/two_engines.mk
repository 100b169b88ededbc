# Derivative with two coder engines: the revision 3 sources at NUM_ENGINES = 2, with a layout,
# reports and sign-off of their own under build/two_engines. Every rule of the one-engine chip is
# reused by a make of its own with the derivative's build folder, sources and layout settings.

TWO_DIR      := $(BUILD)/two_engines
TWO_SRC      := $(TWO_DIR)/src
TWO_PATCHES  := $(sort $(wildcard eco/*.patch)) $(sort $(wildcard two_engines/*.patch))
TWO_SOURCES  := $(sort $(wildcard rtl/* tb/* model/*))
TWO_CONFIG   ?= signoff/kumara_two_engines.toml
TWO_SETTINGS := two_engines/settings.tcl
TWO_LAYOUT_FILES := $(sort $(wildcard two_engines/*.tcl))

TWO_MAKE = env LAYOUT_SETTINGS=$(TWO_SETTINGS) $(MAKE) --no-print-directory BUILD=$(TWO_DIR) NUM_ENGINES=2 \
	RTL="$$(ls $(TWO_SRC)/rtl/*.sv | LC_ALL=C sort | tr "\n" " ")" CONFIG=$(TWO_CONFIG) LAYOUT_SETTINGS_FILES="$(TWO_LAYOUT_FILES)"

.PHONY: two-engines-sources two-engines-synth two-engines-layout two-engines-backend two-engines-checks \
	two-engines-lec two-engines-early two-engines-ci two-engines

two-engines-sources: $(TWO_SRC)/applied

# patched copy: the revision 3 patches, then the derivative's own
$(TWO_SRC)/sources.sha256: FORCE
	$(call stamp,$(TWO_SOURCES) $(TWO_PATCHES),)

$(TWO_SRC)/applied: $(TWO_SRC)/sources.sha256
	rm -rf $(TWO_SRC)/rtl $(TWO_SRC)/tb $(TWO_SRC)/model
	cp -r rtl tb model $(TWO_SRC)/
	@for patch in $(TWO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 -d $(TWO_SRC) --batch --forward --no-backup-if-mismatch -r - < $$patch || exit 1; \
	done
	@printf '%s\n' $(TWO_PATCHES) > $@

two-engines-synth: two-engines-sources
	$(TWO_MAKE) synth

two-engines-layout: two-engines-synth
	$(TWO_MAKE) layout

two-engines-backend: two-engines-layout
	$(TWO_MAKE) backend

# the project's own measurements on the derivative's layout
two-engines-checks: two-engines-sources
	@status=0; \
	for check in $(OWN_CHECKS); do $(TWO_MAKE) $$check || status=1; done; \
	$(TWO_MAKE) flat-timing DOC_LAYOUT=$(TWO_DIR)/pnr SIGNOFF_OUT=$(BUILD)/signoff/kumara_two_engines \
	  DOCS_DIR=$(TWO_DIR)/docs || status=1; \
	exit $$status

two-engines-lec: two-engines-layout
	$(TWO_MAKE) lec

two-engines-early: two-engines-layout
	$(TWO_MAKE) signoff-early

two-engines: two-engines-backend

# continuous integration of the derivative: function checks, the flow through placement with its
# checks, equivalence of the placed netlist and the early sign-off
TWO_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

two-engines-ci: two-engines-sources
	$(SIGNOFF) run $(TWO_CONFIG) --only $(TWO_FUNCTION_CHECKS) --out $(BUILD)/signoff/two_engines_function
	$(TWO_MAKE) layout check-floorplan check-pads
	$(TWO_MAKE) lec
	$(TWO_MAKE) signoff-early
