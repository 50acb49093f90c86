# Hand-off views of both levels

# RELEASE picks the levels' databases: the routed tile and array for 1.0,
# the same tile and the array's ECO for 1.1, the low-power base for 1.2,
# the production base for 1.3, the default, for 1.4 the 1.3 tile and the
# metal-only ECO of the 1.3 array, and for 2.0 the speed grade's base.
# The folder build/release-RELEASE links each level's build folder and
# sign-off run under the module's name, so that the views, the read-back
# and the manifest take them from there.
RELEASE ?= 1.3
RELEASE_TILE_1.0 := qpa_tile
RELEASE_TILE_1.1 := qpa_tile
RELEASE_TILE_1.2 := qpa_tile_lp
RELEASE_ARRAY_1.0 := qpa_array
RELEASE_ARRAY_1.1 := qpa_array_eco
RELEASE_ARRAY_1.2 := qpa_array_lp
RELEASE_TILE_1.3 := qpa_tile_13
RELEASE_ARRAY_1.3 := qpa_array_13
RELEASE_TILE_1.4 := qpa_tile_13
RELEASE_ARRAY_1.4 := qpa_array_14
RELEASE_TILE_2.0 := qpa_tile_20
RELEASE_ARRAY_2.0 := qpa_array_20
RELEASE_BUILD := build/release-$(RELEASE)
ifeq ($(RELEASE_ARRAY_$(RELEASE)),)
$(error no release $(RELEASE); the releases are 1.0, 1.1, 1.2, 1.3, 1.4 and 2.0)
endif

# Level whose settings each module's views are made with. An ECO of the
# array keeps the settings of the level that it starts from. The start of
# release 1.4 and the array of release 2.0 are named here, because the
# rules below expand them before the Makefile reads flow/eco_14.mk and
# flow/speed.mk.
RELEASE_START_1.4 := qpa_array_13
RELEASE_START_2.0 := qpa_array_20
HANDOFF_START := $(or $(RELEASE_START_$(RELEASE)),$(ARRAY_OF_$(RELEASE_ARRAY_$(RELEASE))))
HANDOFF_SETTINGS_qpa_tile := $(RELEASE_TILE_$(RELEASE))
HANDOFF_SETTINGS_qpa_array := $(HANDOFF_START)

# Constraints that each module's views are written and read back with
# Releases 1.0 to 1.4 share one file for each module. Those of the speed
# grade are named here for the same reason as its array.
RELEASE_SDC_qpa_tile_2.0 := constraints/qpa_tile_20.sdc
RELEASE_SDC_qpa_array_2.0 := constraints/qpa_array_20.sdc
HANDOFF_SDC_qpa_tile := $(or $(RELEASE_SDC_qpa_tile_$(RELEASE)),$(SDC_qpa_tile))
HANDOFF_SDC_qpa_array := $(or $(RELEASE_SDC_qpa_array_$(RELEASE)),$(SDC_qpa_array))

# HANDOFF_BUILD names the folder that the views are taken from. The release
# folder is brought up to date first, and any other folder is taken as it is.
# The views are made with the folder's absolute path, so that the rules of
# the levels' build folders never apply to the files behind its links.
HANDOFF_BUILD ?= $(RELEASE_BUILD)
HANDOFF ?= $(HANDOFF_BUILD)/handoff
HANDOFF_NEW := $(HANDOFF).new
HANDOFF_LOGS := $(HANDOFF_BUILD)/handoff_logs
HANDOFF_LEVELS := qpa_tile qpa_array
HANDOFF_MODES := func shift
HANDOFF_ENV = PLATFORM_DIR=$(PLATFORM_DIR) TILE_VIEW_DIR=$(HANDOFF_BUILD)/qpa_tile
HANDOFF_VIEWS := $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF_NEW)/$(level)/$(level),\
	.gds .v .pg.v .spef .lef $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc) $(foreach corner,$(VIEW_CORNERS),_$(corner).lib)))

# The pins and outline of both levels are frozen at release 1.0, with the
# tile's scan pins that release 1.3 added
FROZEN_RECORD := runs/12-release-1.0.sha256

# From release 1.3 the hand-off also defines the array's scan chains,
# traced from the netlists that it hands over, and lists each level's spare
# cells as its routed DEF places them, after checking them against their plan
SCAN_DEFINITION_RELEASES := 1.3 1.4 2.0
SCAN_DEFINITION := $(HANDOFF_NEW)/qpa_array/qpa_array_scan_chains
SPARE_LIST_RELEASES := 1.3 1.4 2.0

# $(call SPARE_LIST,module)
SPARE_LIST = python3 tests/spares/check_spares.py --def $(HANDOFF_BUILD)/$(1)/6_final.def \
	--plan $(HANDOFF_BUILD)/$(1)/spares.txt --chains $(HANDOFF_BUILD)/$(1)/scan_chains.txt \
	--settings flow/settings/common.tcl $(call level_settings,$(HANDOFF_SETTINGS_$(1))) \
	$(SPARES_TAKEN_$(1)) --table $(HANDOFF_NEW)/$(1)/$(1)_spares.csv

# A metal-only ECO also hands over the spares that it took and the layers
# that it changed, and keeps the tile and the array's abstract of the
# release that it started from, which its record's checksums must show
ECO_CHANGE_RELEASES := 1.4
SPARES_TAKEN_qpa_array = $(if $(filter $(RELEASE),$(ECO_CHANGE_RELEASES)),--taken $(HANDOFF_BUILD)/qpa_array/spares_taken.txt)
KEPT_RECORD_1.4 := runs/18-release-1.3.sha256
KEPT_FILES := 'build/qpa_tile/*' 'handoff/qpa_tile/*' handoff/qpa_array/qpa_array.lef
KEPT_OPTION = $(if $(KEPT_RECORD_$(RELEASE)),--kept $(KEPT_RECORD_$(RELEASE)))
ECO_CHANGES = python3 tests/handoff/eco_changes.py --def $(HANDOFF_BUILD)/qpa_array/6_final.def \
	--taken $(HANDOFF_BUILD)/qpa_array/spares_taken.txt --plan $(HANDOFF_BUILD)/qpa_array/spares.txt \
	--start-plan build/$(HANDOFF_START)/spares.txt --masks $(HANDOFF_BUILD)/qpa_array/reports/masks.txt \
	--taken-table $(HANDOFF_NEW)/qpa_array/qpa_array_spares_taken.csv \
	--mask-table $(HANDOFF_NEW)/qpa_array/qpa_array_masks.csv

.PHONY: handoff handoff-views handoff-check handoff-damage release-folder

handoff:
ifeq ($(HANDOFF_BUILD),$(RELEASE_BUILD))
	$(MAKE) final gds views LEVEL=$(RELEASE_TILE_$(RELEASE))
	$(MAKE) final gds LEVEL=$(HANDOFF_START)
ifeq ($(RELEASE_ARRAY_$(RELEASE)),qpa_array_eco)
	$(MAKE) eco
endif
ifeq ($(RELEASE_ARRAY_$(RELEASE)),qpa_array_14)
	$(MAKE) eco-14
endif
	$(MAKE) release-folder
endif
	rm -rf $(HANDOFF_NEW)
	$(MAKE) handoff-views HANDOFF_BUILD=$(abspath $(HANDOFF_BUILD))
	$(MAKE) handoff-check HANDOFF_BUILD=$(abspath $(HANDOFF_BUILD))
	python3 tests/handoff/compare_abstracts.py $(HANDOFF_NEW) --record $(FROZEN_RECORD) \
	  --report $(HANDOFF_LOGS)/abstracts.txt --release $(RELEASE)
ifneq ($(filter $(RELEASE),$(SCAN_DEFINITION_RELEASES)),)
	python3 tests/scan/chain_table.py --build $(HANDOFF_BUILD) --release $(RELEASE) \
	  --tile-netlist $(HANDOFF_NEW)/qpa_tile/qpa_tile.v --netlist $(HANDOFF_NEW)/qpa_array/qpa_array.v \
	  --table $(SCAN_DEFINITION).txt --definition $(SCAN_DEFINITION).csv --longest-over-mean 5
endif
ifneq ($(filter $(RELEASE),$(SPARE_LIST_RELEASES)),)
	$(call SPARE_LIST,qpa_tile)
	$(call SPARE_LIST,qpa_array)
endif
ifneq ($(filter $(RELEASE),$(ECO_CHANGE_RELEASES)),)
	$(ECO_CHANGES)
	python3 tests/handoff/compare_release.py $(KEPT_RECORD_$(RELEASE)) --build $(HANDOFF_BUILD) \
	  --handoff $(HANDOFF_NEW) --only $(KEPT_FILES)
endif
	python3 flow/handoff_manifest.py $(HANDOFF_NEW) --build $(HANDOFF_BUILD) --release $(RELEASE) $(KEPT_OPTION)
	rm -rf $(HANDOFF) && mv $(HANDOFF_NEW) $(HANDOFF)
	@echo "Hand-off views of release $(RELEASE) are in $(HANDOFF)"

# Link the release's build folders and sign-off runs
release-folder:
	mkdir -p $(RELEASE_BUILD)/signoff
	ln -sfn ../$(RELEASE_TILE_$(RELEASE)) $(RELEASE_BUILD)/qpa_tile
	ln -sfn ../$(RELEASE_ARRAY_$(RELEASE)) $(RELEASE_BUILD)/qpa_array
	ln -sfn ../../signoff/$(RELEASE_TILE_$(RELEASE)) $(RELEASE_BUILD)/signoff/qpa_tile
	ln -sfn ../../signoff/$(RELEASE_ARRAY_$(RELEASE)) $(RELEASE_BUILD)/signoff/qpa_array

# Make the links only where they are missing, because the project checks may
# run beside a hand-off that reads through them
RELEASE_LINKS := $(RELEASE_BUILD)/qpa_tile $(RELEASE_BUILD)/qpa_array
$(RELEASE_LINKS) &:
	@$(MAKE) --no-print-directory release-folder

handoff-views: $(HANDOFF_VIEWS)

# Read every view back before it is handed over
handoff-check:
	$(CHECK_ENV) python3 tests/handoff/check_handoff.py $(HANDOFF_NEW) --build $(HANDOFF_BUILD) \
	  --work $(HANDOFF_LOGS)/checks --sdc $(HANDOFF_SDC_qpa_array)

# Show that the read-back checks reject damaged copies of the views
handoff-damage:
	$(CHECK_ENV) python3 tests/handoff/test_damaged_views.py --handoff $(HANDOFF) --build $(HANDOFF_BUILD) \
	  --work $(HANDOFF_LOGS)/damage --sdc $(HANDOFF_SDC_qpa_array)

$(HANDOFF_NEW)/%: LAYOUT_THREADS := 4

# $(call HANDOFF_LEVEL,level)
define HANDOFF_LEVEL
# Routed layout, netlist and parasitics of $(1) as the flow wrote them
$(HANDOFF_NEW)/$(1)/$(1).gds: $(HANDOFF_BUILD)/$(1)/6_final.gds
	@mkdir -p $$(@D) && cp $$< $$@
$(HANDOFF_NEW)/$(1)/$(1).v: $(HANDOFF_BUILD)/$(1)/6_final.v
	@mkdir -p $$(@D) && cp $$< $$@
$(HANDOFF_NEW)/$(1)/$(1).spef: $(HANDOFF_BUILD)/$(1)/6_final.spef
	@mkdir -p $$(@D) && cp $$< $$@

# Netlist with supply connections
$(HANDOFF_NEW)/$(1)/$(1).pg.v: $(HANDOFF_BUILD)/$(1)/6_final.odb
	@echo "Writing the netlist of $(1) with its supplies"
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	$(HANDOFF_ENV) LEVEL=$(HANDOFF_SETTINGS_$(1)) TOP=$(1) BUILD_DIR=$(HANDOFF_BUILD)/$(1) HANDOFF_NETLIST=$$@ \
	  $$(LAYOUT) flow/handoff_constraints.tcl > $(HANDOFF_LOGS)/$(1)_netlist.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/$(1)_netlist.log; exit 1; }

# Constraints of each mode, written by the timer
$(HANDOFF_NEW)/$(1)/$(1)_%.sdc: $(HANDOFF_BUILD)/$(1)/6_final.odb $$(HANDOFF_SDC_$(1))
	@echo "Writing the $$* constraints of $(1)"
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	$(HANDOFF_ENV) LEVEL=$(HANDOFF_SETTINGS_$(1)) TOP=$(1) BUILD_DIR=$(HANDOFF_BUILD)/$(1) SDC_FILE=$$(HANDOFF_SDC_$(1)) HANDOFF_MODE=$$* \
	  HANDOFF_SDC=$$@ $$(LAYOUT) flow/handoff_constraints.tcl > $(HANDOFF_LOGS)/$(1)_$$*_sdc.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/$(1)_$$*_sdc.log; exit 1; }
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call HANDOFF_LEVEL,$(level))))

# Tile abstract and timing views, as the flow wrote them
$(HANDOFF_NEW)/qpa_tile/qpa_tile.lef: $(HANDOFF_BUILD)/qpa_tile/qpa_tile.lef
	@mkdir -p $(@D) && cp $< $@
$(HANDOFF_NEW)/qpa_tile/qpa_tile_%.lib: $(HANDOFF_BUILD)/qpa_tile/qpa_tile_%.lib
	@mkdir -p $(@D) && cp $< $@

# Array abstract
$(HANDOFF_NEW)/qpa_array/qpa_array.lef: $(HANDOFF_BUILD)/qpa_array/6_final.odb
	@echo "Writing the array abstract"
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	$(HANDOFF_ENV) LEVEL=$(HANDOFF_SETTINGS_qpa_array) TOP=qpa_array BUILD_DIR=$(HANDOFF_BUILD)/qpa_array \
	  SDC_FILE=$(HANDOFF_SDC_qpa_array) TILE_LIB= \
	  STAGE_INPUT=$< ABSTRACT_LEF=$@ $(LAYOUT) flow/abstract.tcl \
	  > $(HANDOFF_LOGS)/qpa_array_abstract.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/qpa_array_abstract.log; exit 1; }

# Array timing views, one session a corner, from the SDC without port drivers
$(HANDOFF_NEW)/qpa_array/qpa_array_%.lib: $(HANDOFF_BUILD)/qpa_array/6_final.odb $(HANDOFF_BUILD)/qpa_tile/qpa_tile_%.lib
	@echo "Writing the array's $* view"
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	$(HANDOFF_ENV) LEVEL=$(HANDOFF_SETTINGS_qpa_array) TOP=qpa_array BUILD_DIR=$(HANDOFF_BUILD)/qpa_array \
	  SDC_FILE=$(HANDOFF_SDC_qpa_array) SDC_FOR_VIEWS=1 \
	  TILE_LIB=$(HANDOFF_BUILD)/qpa_tile/qpa_tile_slow.lib STAGE_INPUT=$< VIEW_CORNER=$* VIEW_FILE=$@ \
	  $(LAYOUT) flow/views.tcl > $(HANDOFF_LOGS)/qpa_array_view_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/qpa_array_view_$*.log; exit 1; }
