# Clock tree variants on copies of the placed levels

include tools/tools.mk

LEVEL ?= qpa_tile
VARIANTS ?= base
ROUTED_VARIANTS ?= base
LAYOUT_THREADS := 4
OUTPUT := build/power/measures/clock_tree
LEVEL_DIR := $(OUTPUT)/$(LEVEL)
INPUTS := $(LEVEL_DIR)/inputs
SDC_FILE := constraints/$(LEVEL).sdc
TILE_LEF := build/qpa_tile/qpa_tile.lef
TILE_LIB := $(if $(filter qpa_array,$(LEVEL)),build/qpa_tile/qpa_tile_slow.lib)
ACTIVITY_LEVEL := $(if $(filter qpa_array,$(LEVEL)),qpa_array_eco,$(LEVEL))
ACTIVITY := build/power/activity/$(ACTIVITY_LEVEL)/workload.tsv

.DEFAULT_GOAL := results
.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: tree cts route routed release results

# Environment of every session, whose build folder is the variant's
SESSION = LEVEL=$(LEVEL) BUILD_DIR=$(LEVEL_DIR)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) NETLIST= \
	SDC_FILE=$(SDC_FILE) TILE_LEF=$(TILE_LEF) TILE_LIB=$(TILE_LIB) CLOCK_VARIANT=$(1) \
	ACTIVITY_LEVEL=$(ACTIVITY_LEVEL)

# Run one session and keep its wall time beside its log
# $(call RUN,variant,script,log,extra environment)
RUN = @mkdir -p $(LEVEL_DIR)/$(1)/logs $(LEVEL_DIR)/$(1)/reports && \
	echo "$(LEVEL) $(1): $(notdir $(basename $(3)))" && \
	start=$$(date +%s) && \
	{ $(call SESSION,$(1)) $(4) $(LAYOUT) $(2) > $(3) 2>&1 \
	  || { tail -30 $(3); echo "Failed: $(3)"; exit 1; }; } && \
	echo $$(( $$(date +%s) - start )) > $(basename $(3)).seconds

# Measure at the tree stage on estimated wires, and after routing on extracted ones
CTS_LOGS = $(foreach variant,$(1),$(foreach mode,func shift,$(LEVEL_DIR)/$(variant)/logs/cts_measure_$(mode).log) \
	$(LEVEL_DIR)/$(variant)/logs/cts_power.log)
ROUTED_LOGS = $(foreach variant,$(1),$(foreach mode,func shift,$(LEVEL_DIR)/$(variant)/logs/routed_measure_$(mode).log) \
	$(LEVEL_DIR)/$(variant)/logs/routed_power.log)

tree: $(foreach variant,$(VARIANTS),$(LEVEL_DIR)/$(variant)/4_1_cts.odb)
cts: $(call CTS_LOGS,$(VARIANTS))
route: $(foreach variant,$(ROUTED_VARIANTS),$(LEVEL_DIR)/$(variant)/6_final.odb)
routed: $(call ROUTED_LOGS,$(ROUTED_VARIANTS))
release: $(call CTS_LOGS,release) $(call ROUTED_LOGS,release) $(LEVEL_DIR)/release/logs/routed_power_table.log

# Copy the placed database once
$(INPUTS)/3_4_detail_place.odb:
	mkdir -p $(@D)
	cp build/$(LEVEL)/$(@F) $@

# Keep the release's tree stage and routed database as the variant "release"
# The array's release 1.1 is its ECO on the 1.0 top, whose tree it keeps.
RELEASE_DIR := build/$(if $(filter qpa_array,$(LEVEL)),qpa_array_eco,$(LEVEL))
$(LEVEL_DIR)/release/4_1_cts.odb:
	mkdir -p $(@D)
	cp build/$(LEVEL)/4_1_cts.odb build/$(LEVEL)/4_1_cts.def $(@D)/

$(LEVEL_DIR)/release/6_final.odb:
	mkdir -p $(@D)
	cp $(RELEASE_DIR)/6_final.odb $(RELEASE_DIR)/6_final.def $(RELEASE_DIR)/6_final.spef $(@D)/

# Build the tree and repair as the flow's clock tree stage does
# New variants leave the built ones standing, so delete a variant's folder
# after changing its settings.
$(LEVEL_DIR)/%/4_1_cts.odb: $(INPUTS)/3_4_detail_place.odb power/measures/clock_tree.tcl
	$(call RUN,$*,power/measures/clock_tree.tcl,$(LEVEL_DIR)/$*/logs/4_1_cts.log,\
	  STAGE_INPUT=$< STAGE_OUTPUT=$(LEVEL_DIR)/$*/4_1_cts)

# Swap only the tree of the release's repaired tree stage (variant swap_NAME)
# Repair after a new tree moves the data path by more than most trees save,
# so the tree's own power is taken on the release's data path.
$(LEVEL_DIR)/swap_%/4_1_cts.odb: $(LEVEL_DIR)/release/4_1_cts.odb power/measures/clock_tree.tcl
	$(call RUN,swap_$*,power/measures/clock_tree.tcl,$(LEVEL_DIR)/swap_$*/logs/4_1_cts.log,\
	  STAGE_INPUT=$< STAGE_OUTPUT=$(LEVEL_DIR)/swap_$*/4_1_cts CLOCK_VARIANT=$* TREE_ONLY=1)

# Route with the flow's stage scripts, the detailed route at four threads
$(LEVEL_DIR)/%/5_1_global_route.odb: $(LEVEL_DIR)/%/4_1_cts.odb
	$(call RUN,$*,flow/global_route.tcl,$(LEVEL_DIR)/$*/logs/5_1_global_route.log,\
	  STAGE_INPUT=$< STAGE_OUTPUT=$(LEVEL_DIR)/$*/5_1_global_route)

$(LEVEL_DIR)/%/5_2_detail_route.odb: $(LEVEL_DIR)/%/5_1_global_route.odb power/measures/clock_tree_detail_route.tcl
	$(call RUN,$*,power/measures/clock_tree_detail_route.tcl,$(LEVEL_DIR)/$*/logs/5_2_detail_route.log,\
	  STAGE_INPUT=$< STAGE_OUTPUT=$(LEVEL_DIR)/$*/5_2_detail_route)

$(LEVEL_DIR)/%/6_final.odb: $(LEVEL_DIR)/%/5_2_detail_route.odb
	$(call RUN,$*,flow/final.tcl,$(LEVEL_DIR)/$*/logs/6_final.log,\
	  STAGE_INPUT=$< STAGE_OUTPUT=$(LEVEL_DIR)/$*/6_final)

# Time a variant in one mode
MEASURE_SCRIPTS := power/measures/clock_tree_measure.tcl power/measures/clock_tree_figures.tcl
$(LEVEL_DIR)/%/logs/cts_measure_func.log: $(LEVEL_DIR)/%/4_1_cts.odb $(MEASURE_SCRIPTS)
	$(call RUN,$*,power/measures/clock_tree_measure.tcl,$@,STAGE_INPUT=$< SPEF_FILE= MEASURE_STAGE=cts SIGNOFF_MODE=func)

$(LEVEL_DIR)/%/logs/cts_measure_shift.log: $(LEVEL_DIR)/%/4_1_cts.odb $(MEASURE_SCRIPTS)
	$(call RUN,$*,power/measures/clock_tree_measure.tcl,$@,STAGE_INPUT=$< SPEF_FILE= MEASURE_STAGE=cts SIGNOFF_MODE=shift)

$(LEVEL_DIR)/%/logs/routed_measure_func.log: $(LEVEL_DIR)/%/6_final.odb $(MEASURE_SCRIPTS)
	$(call RUN,$*,power/measures/clock_tree_measure.tcl,$@,STAGE_INPUT=$< SPEF_FILE=$(LEVEL_DIR)/$*/6_final.spef \
	  MEASURE_STAGE=routed SIGNOFF_MODE=func)

$(LEVEL_DIR)/%/logs/routed_measure_shift.log: $(LEVEL_DIR)/%/6_final.odb $(MEASURE_SCRIPTS)
	$(call RUN,$*,power/measures/clock_tree_measure.tcl,$@,STAGE_INPUT=$< SPEF_FILE=$(LEVEL_DIR)/$*/6_final.spef \
	  MEASURE_STAGE=routed SIGNOFF_MODE=shift)

# List the nets of the start, the only ones whose rows a variant may take
START_NETS := $(LEVEL_DIR)/start_nets.txt
$(START_NETS): $(INPUTS)/3_4_detail_place.odb power/measures/clock_tree_nets.tcl
	$(call RUN,start,power/measures/clock_tree_nets.tcl,$(LEVEL_DIR)/start/logs/nets.log,\
	  STAGE_INPUT=$< NETS_FILE=$@)

# Price a variant at the typical corner with the workload activity
POWER_SCRIPTS := power/measures/clock_tree_power.tcl power/measures/clock_tree_activity.tcl \
	power/measures/clock_tree_figures.tcl power/activity.tcl
$(LEVEL_DIR)/%/logs/cts_power.log: $(LEVEL_DIR)/%/4_1_cts.odb $(POWER_SCRIPTS) $(ACTIVITY) $(START_NETS)
	$(call RUN,$*,power/measures/clock_tree_power.tcl,$@,STAGE_INPUT=$< SPEF_FILE= \
	  ACTIVITY_FILE=$(ACTIVITY) ACTIVITY_TRUSTED_NETS=$(START_NETS))

$(LEVEL_DIR)/%/logs/routed_power.log: $(LEVEL_DIR)/%/6_final.odb $(POWER_SCRIPTS) $(ACTIVITY) $(START_NETS)
	$(call RUN,$*,power/measures/clock_tree_power.tcl,$@,STAGE_INPUT=$< SPEF_FILE=$(LEVEL_DIR)/$*/6_final.spef \
	  ACTIVITY_FILE=$(ACTIVITY) ACTIVITY_TRUSTED_NETS=$(START_NETS))

# Price the release with the table read as a whole, which only its own nets allow
$(LEVEL_DIR)/release/logs/routed_power_table.log: $(LEVEL_DIR)/release/6_final.odb $(POWER_SCRIPTS) $(ACTIVITY)
	$(call RUN,release,power/measures/clock_tree_power.tcl,$@,STAGE_INPUT=$< SPEF_FILE=$(LEVEL_DIR)/release/6_final.spef \
	  ACTIVITY_FILE=$(ACTIVITY) ACTIVITY_LOADER=table)

# Collect the figures of every variant into the level's JSON
# Swapped trees are compared with swap_base, the others with base.
results: release cts routed
	python3 power/measures/clock_tree_results.py --level $(LEVEL) --folder $(LEVEL_DIR) \
	  --variants $(filter-out swap_%,$(VARIANTS)) --swapped $(filter swap_%,$(VARIANTS)) \
	  --routed $(ROUTED_VARIANTS) --output $(LEVEL_DIR).json
