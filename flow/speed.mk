# Sources and levels of the 1.3 GHz speed grade (release 2.0)

# Release 2.0 is a new base of both levels on release 1.4's function: the
# patches of eco/1.1-*, lp/, prod/ and eco/1.4/ apply first, then those of
# speed/, all to a copy. The levels qpa_tile_20 and qpa_array_20 build from
# that copy with constraints of their own, so that nothing that releases 1.0
# to 1.4 read changes.
S20_DIR := build/qpa_20
S20_SOURCE := $(S20_DIR)/src
S20_PATCHES := $(E14_PATCHES) $(sort $(wildcard speed/*.patch))
S20_COPIED := $(PROD_COPIED)

.PHONY: speed-sources
speed-sources: $(S20_SOURCE)/applied

# Apply the patches to a copy of the sources
$(S20_SOURCE)/applied: $(S20_DIR)/stamps/sources.hash
	@echo "Applying $(words $(S20_PATCHES)) patches to $(S20_SOURCE)"
	rm -rf $(S20_SOURCE) && mkdir -p $(S20_SOURCE)
	cp -r --parents $(S20_COPIED) $(S20_SOURCE)
	for patch in $(S20_PATCHES); do \
	  patch -d $(S20_SOURCE) -p1 --forward --quiet --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 $(S20_SOURCE)/tb/make_cases.py --check
	touch $@

$(S20_DIR)/stamps/sources.hash: FORCE
	@$(call STAMP,$(S20_PATCHES) $(sort $(shell find $(S20_COPIED) -type f -not -name '*.pyc')))

# Levels of the speed grade
# Each reads the settings of its 1.3 level first.
TILE_LEVELS += qpa_tile_20
ARRAY_LEVELS += qpa_array_20
TOP_qpa_tile_20 := qpa_tile
TOP_qpa_array_20 := qpa_array
BASE_qpa_tile_20 := qpa_tile_13
BASE_qpa_array_20 := qpa_array_13
TILE_OF_qpa_tile_20 := qpa_tile_20
TILE_OF_qpa_array_20 := qpa_tile_20
ARRAY_OF_qpa_array_20 := qpa_array_20
SDC_qpa_tile_20 := constraints/qpa_tile_20.sdc
SDC_qpa_array_20 := constraints/qpa_array_20.sdc
MACRO_LIBS_qpa_array_20 := $(MACRO_LIBS_qpa_array)
BLACKBOXES_qpa_array_20 := qpa_tile
RTL_qpa_tile_20 := $(addprefix $(S20_SOURCE)/,$(RTL_qpa_tile))
RTL_qpa_array_20 := $(addprefix $(S20_SOURCE)/,$(RTL_qpa_array))
build/qpa_tile_20/stamps/1_synth.hash build/qpa_array_20/stamps/1_synth.hash: $(S20_SOURCE)/applied
build/qpa_tile_20/%: LAYOUT_THREADS := 8
build/qpa_array_20/%: LAYOUT_THREADS := 7

# Synthesis of the speed grade
include tools/speed.mk
