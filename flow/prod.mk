# Sources of the production base (release 1.3)

# Release 1.3 is a new base on release 1.2's sources: the patches of eco/,
# lp/ and prod/ apply in that order to a copy. The levels qpa_tile_13 and
# qpa_array_13 build from that copy, and its bench reads the copy's cases.
PROD_DIR := build/qpa_13
PROD_SOURCE := $(PROD_DIR)/src
PROD_PATCHES := $(sort $(wildcard eco/1.1-*.patch)) $(sort $(wildcard lp/*.patch)) $(sort $(wildcard prod/*.patch))
PROD_COPIED := rtl tb model tests/cases tests/model doc/seed_table.rst

.PHONY: prod-sources
prod-sources: $(PROD_SOURCE)/applied

# Apply the patches to a copy of the sources
$(PROD_SOURCE)/applied: $(PROD_DIR)/stamps/sources.hash
	@echo "Applying $(words $(PROD_PATCHES)) patches to $(PROD_SOURCE)"
	rm -rf $(PROD_SOURCE) && mkdir -p $(PROD_SOURCE)
	cp -r --parents $(PROD_COPIED) $(PROD_SOURCE)
	for patch in $(PROD_PATCHES); do \
	  patch -d $(PROD_SOURCE) -p1 --forward --quiet --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 $(PROD_SOURCE)/tb/make_cases.py --check
	touch $@

$(PROD_DIR)/stamps/sources.hash: FORCE
	@$(call STAMP,$(PROD_PATCHES) $(sort $(shell find $(PROD_COPIED) -type f -not -name '*.pyc')))

# Levels of the production base
RTL_qpa_tile_13 := $(addprefix $(PROD_SOURCE)/,$(RTL_qpa_tile))
RTL_qpa_array_13 := $(addprefix $(PROD_SOURCE)/,$(RTL_qpa_array))
build/qpa_tile_13/stamps/1_synth.hash build/qpa_array_13/stamps/1_synth.hash: $(PROD_SOURCE)/applied
