# Metal-only revision of the production array (release 1.4)

# Release 1.4 changes the routed qpa_array_13 in metal alone, from its spare
# cells. Its patches stand in eco/1.4/ rather than eco/, whose patches the
# 1.1 ECO applies to the 1.0 sources, and apply after those of eco/1.1-*,
# lp/ and prod/ to a copy of their own. The tile stays qpa_tile_13.
E14_DIR := build/qpa_14
E14_SOURCE := $(E14_DIR)/src
E14_PATCHES := $(PROD_PATCHES) $(sort $(wildcard eco/1.4/*.patch))
E14_COPIED := $(PROD_COPIED)
E14_LEVEL := qpa_array_14
E14_BUILD := build/$(E14_LEVEL)
E14_START := build/qpa_array_13

.PHONY: eco-14-sources
eco-14-sources: $(E14_SOURCE)/applied

# Apply the patches to a copy of the sources
$(E14_SOURCE)/applied: $(E14_DIR)/stamps/sources.hash
	@echo "Applying $(words $(E14_PATCHES)) patches to $(E14_SOURCE)"
	rm -rf $(E14_SOURCE) && mkdir -p $(E14_SOURCE)
	cp -r --parents $(E14_COPIED) $(E14_SOURCE)
	for patch in $(E14_PATCHES); do \
	  patch -d $(E14_SOURCE) -p1 --forward --quiet --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 $(E14_SOURCE)/tb/make_cases.py --check
	touch $@

$(E14_DIR)/stamps/sources.hash: FORCE
	@$(call STAMP,$(E14_PATCHES) $(sort $(shell find $(E14_COPIED) -type f -not -name '*.pyc')))

# The patched array, synthesized as the 1.3 array is
TOP_qpa_array_14 := qpa_array
TILE_OF_qpa_array_14 := qpa_tile_13
ARRAY_OF_qpa_array_14 := qpa_array_14
SDC_qpa_array_14 := $(SDC_qpa_array)
MACRO_LIBS_qpa_array_14 := $(MACRO_LIBS_qpa_array)
BLACKBOXES_qpa_array_14 := qpa_tile
RTL_qpa_array_14 := $(addprefix $(E14_SOURCE)/,$(RTL_qpa_array))
$(E14_BUILD)/stamps/1_synth.hash: $(E14_SOURCE)/applied
