# Revised sources
# rtl/, tb/ and model/ hold the sources of release 2.0. Every later revision is a set of patches in
# eco/, applied in order to a copy under $(BUILD)/src, from which the chip is built and checked. A
# derivative adds its own patches through SRC_PATCHES.

SRC_DIR     := $(BUILD)/src
SRC_PATCHES ?= $(sort $(wildcard eco/*.patch))
SRC_INPUTS  := $(sort $(wildcard rtl/* tb/* model/*))

# design and bench files of design.json, as paths inside a copy
DESIGN_FILES := $(shell python3 -c "import json; print(' '.join(f[f.index('rtl/'):] for f in json.load(open('design.json'))['files']))")
BENCH_NAMES  := kumara_tb_pkg kumara_pins kumara_link_pkg kumara_spi_pkg kumara_monitor_pkg kumara_tests_pkg kumara_tb

.PHONY: sources

sources: $(SRC_DIR)/applied

$(SRC_DIR)/sources.sha256: FORCE
	$(call stamp,$(SRC_INPUTS) $(SRC_PATCHES),)

$(SRC_DIR)/applied: $(SRC_DIR)/sources.sha256
	rm -rf $(SRC_DIR)/rtl $(SRC_DIR)/tb $(SRC_DIR)/model
	cp -r rtl tb model $(SRC_DIR)/
	@for patch in $(SRC_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 -d $(SRC_DIR) --batch --forward --no-backup-if-mismatch -r - < $$patch || exit 1; \
	done
	@printf '%s\n' $(SRC_PATCHES) > $@

$(addprefix $(SRC_DIR)/,$(DESIGN_FILES)): $(SRC_DIR)/applied ;
