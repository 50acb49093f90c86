# Sources of the low-power base (release 1.2)

# The checkout holds the sources of release 1.0. Release 1.2 is a new base:
# release 1.1's patches from eco/ apply first, then those of lp/, all to a
# copy. The levels qpa_tile_lp and qpa_array_lp build from that copy.
LP_DIR := build/qpa_lp
LP_SOURCE := $(LP_DIR)/src
LP_PATCHES := $(sort $(wildcard eco/1.1-*.patch)) $(sort $(wildcard lp/*.patch))
LP_COPIED := rtl tb model tests/cases tests/model doc/seed_table.rst

# The bench of release 1.1, which 1.2 keeps, reads its cases from the ECO's
# copy, so that copy is made too.
.PHONY: lp-sources
lp-sources: $(LP_SOURCE)/applied $(ECO_SOURCE)/applied

# Apply the patches to a copy of the sources
$(LP_SOURCE)/applied: $(LP_DIR)/stamps/sources.hash
	@echo "Applying $(words $(LP_PATCHES)) patches to $(LP_SOURCE)"
	rm -rf $(LP_SOURCE) && mkdir -p $(LP_SOURCE)
	cp -r --parents $(LP_COPIED) $(LP_SOURCE)
	for patch in $(LP_PATCHES); do \
	  patch -d $(LP_SOURCE) -p1 --forward --quiet --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 $(LP_SOURCE)/tb/make_cases.py --check
	touch $@

$(LP_DIR)/stamps/sources.hash: FORCE
	@$(call STAMP,$(LP_PATCHES) $(sort $(shell find $(LP_COPIED) -type f -not -name '*.pyc')))

# Levels of the low-power base
RTL_qpa_tile_lp := $(addprefix $(LP_SOURCE)/,$(RTL_qpa_tile))
RTL_qpa_array_lp := $(addprefix $(LP_SOURCE)/,$(RTL_qpa_array))
build/qpa_tile_lp/stamps/1_synth.hash build/qpa_array_lp/stamps/1_synth.hash: $(LP_SOURCE)/applied
