# Threshold raise on copies of the routed levels
# make -f power/measures/vt_raise.mk LEVEL=qpa_tile|qpa_array [raise figures results]

include tools/tools.mk

LEVEL ?= qpa_tile
override LEVEL := $(patsubst %_eco,%,$(LEVEL))
LAYOUT_THREADS := 2
# Cores that the runs are pinned to, such as CPUS=9,10
CPUS ?=
PIN := $(if $(CPUS),taskset -c $(CPUS))
START_qpa_tile := build/qpa_tile
START_qpa_array := build/qpa_array_eco
START := $(START_$(LEVEL))
OUTPUT := build/power/measures/vt/$(LEVEL)
INPUTS := $(OUTPUT)/inputs
ACTIVITY_qpa_tile := build/power/activity/qpa_tile/workload.tsv
ACTIVITY_qpa_array := build/power/activity/qpa_array_eco/workload.tsv
ACTIVITY ?= $(ACTIVITY_$(LEVEL))
SESSION_SCRIPTS := power/measures/vt_session.tcl

.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: raise figures results

raise: $(OUTPUT)/raised/6_final.odb
figures: $(OUTPUT)/baseline/baseline.figures.tsv $(OUTPUT)/raised/raised.figures.tsv
results: $(OUTPUT)/vt_raise.json

# Session of one copy: $(call SESSION,folder,database,parasitics)
SESSION = LEVEL=$(LEVEL) BUILD_DIR=$(1) STAGE_INPUT=$(2) SPEF_FILE=$(3) \
	PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=constraints/$(LEVEL).sdc TILE_VIEW_DIR=build/qpa_tile \
	ACTIVITY_FILE=$(ACTIVITY)

# Copy the routed database once
$(INPUTS)/%:
	mkdir -p $(@D)
	cp $(START)/$* $@

# Raise the thresholds
# The routed parasitics stay valid, because every swap keeps the footprint
# and pins.
$(OUTPUT)/raised/6_final.odb: $(INPUTS)/6_final.odb $(INPUTS)/6_final.spef power/measures/vt_raise.tcl $(SESSION_SCRIPTS)
	mkdir -p $(@D)
	@echo "$(LEVEL): raising thresholds, log in $(@D)/raise.log"
	$(call SESSION,$(@D),$(INPUTS)/6_final.odb,$(INPUTS)/6_final.spef) \
	  $(PIN) $(LAYOUT) power/measures/vt_raise.tcl > $(@D)/raise.log 2>&1 || { tail -30 $(@D)/raise.log; exit 1; }
	cp $(INPUTS)/6_final.spef $(@D)/6_final.spef
	@grep "^RAISE\|^Baseline" $(@D)/raise.log

# Time and price a copy
$(OUTPUT)/baseline/baseline.figures.tsv: $(INPUTS)/6_final.odb $(INPUTS)/6_final.spef power/measures/vt_figures.tcl $(SESSION_SCRIPTS) $(ACTIVITY)
	mkdir -p $(@D)
	$(call SESSION,$(@D),$(INPUTS)/6_final.odb,$(INPUTS)/6_final.spef) FIGURES_LABEL=baseline \
	  $(PIN) $(LAYOUT) power/measures/vt_figures.tcl > $(@D)/figures.log 2>&1 || { tail -30 $(@D)/figures.log; exit 1; }

$(OUTPUT)/raised/raised.figures.tsv: $(OUTPUT)/raised/6_final.odb power/measures/vt_figures.tcl $(SESSION_SCRIPTS) $(ACTIVITY)
	$(call SESSION,$(@D),$<,$(@D)/6_final.spef) FIGURES_LABEL=raised \
	  $(PIN) $(LAYOUT) power/measures/vt_figures.tcl > $(@D)/figures.log 2>&1 || { tail -30 $(@D)/figures.log; exit 1; }

# Gather the figures
$(OUTPUT)/vt_raise.json: $(OUTPUT)/baseline/baseline.figures.tsv $(OUTPUT)/raised/raised.figures.tsv power/measures/vt_results.py
	python3 power/measures/vt_results.py --level $(LEVEL) --measure vt_raise \
	  --baseline $(OUTPUT)/baseline/baseline.figures.tsv --baseline-places $(OUTPUT)/baseline/baseline.places.tsv \
	  --changed $(OUTPUT)/raised/raised.figures.tsv --changed-places $(OUTPUT)/raised/raised.places.tsv \
	  --counts $(OUTPUT)/raised/raise.figures.tsv \
	  --parasitics "routed parasitics of release 1.1, valid because every swap keeps footprint and pins" \
	  --vehicle "ECO on the 1.1 database: placement, wires and clock tree kept, only masters change" \
	  --output $@ || { cp $@ $(@:.json=.rejected.json) 2>/dev/null; exit 1; }
