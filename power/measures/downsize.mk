# Downsizing on copies of the routed levels
# make -f power/measures/downsize.mk LEVEL=qpa_tile|qpa_array [START=raised] [VARIANT=guard4 SETUP_GUARD=4 ...] [resize routed figures results control]

include tools/tools.mk

LEVEL ?= qpa_tile
override LEVEL := $(patsubst %_eco,%,$(LEVEL))
LAYOUT_THREADS := 2
CPUS ?=
PIN := $(if $(CPUS),taskset -c $(CPUS))
START_qpa_tile := build/qpa_tile
START_qpa_array := build/qpa_array_eco
# START=raised downsizes the threshold-raised copy, for both measures together
START ?= release
# Guards for the rerouted wires (downsize.tcl); VARIANT names a set of them
SETUP_GUARD ?= 0
FANOUT_BOUND ?= 1000000
HOLD_REACH ?= -1
# FLOPS=1 lets the scan flops take a smaller drive too
FLOPS ?= 0
VARIANT ?=
OUTPUT := build/power/measures/downsize/$(LEVEL)/$(START)$(if $(VARIANT),_$(VARIANT))
INPUTS := build/power/measures/downsize/$(LEVEL)/inputs
BASELINE := build/power/measures/downsize/$(LEVEL)/baseline
ACTIVITY_qpa_tile := build/power/activity/qpa_tile/workload.tsv
ACTIVITY_qpa_array := build/power/activity/qpa_array_eco/workload.tsv
ACTIVITY ?= $(ACTIVITY_$(LEVEL))
SESSION_SCRIPTS := power/measures/vt_session.tcl
ifeq ($(START),raised)
START_ODB := build/power/measures/vt/$(LEVEL)/raised/6_final.odb
START_SPEF := build/power/measures/vt/$(LEVEL)/raised/6_final.spef
START_STATE := build/power/measures/vt/$(LEVEL)/raised/baseline.state
MEASURE := vt_raise_and_downsize
else
START_ODB := $(INPUTS)/6_final.odb
START_SPEF := $(INPUTS)/6_final.spef
START_STATE :=
MEASURE := downsize
endif

.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: resize routed figures results

resize: $(OUTPUT)/resized/6_final.odb
routed: $(OUTPUT)/final/6_final.odb
figures: $(BASELINE)/baseline.figures.tsv $(OUTPUT)/resized/resized.figures.tsv $(OUTPUT)/final/final.figures.tsv
results: $(OUTPUT)/downsize.json

# Session of one copy: $(call SESSION,folder,database,parasitics)
SESSION = LEVEL=$(LEVEL) BUILD_DIR=$(1) STAGE_INPUT=$(2) SPEF_FILE=$(3) \
	PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=constraints/$(LEVEL).sdc TILE_VIEW_DIR=build/qpa_tile \
	ACTIVITY_FILE=$(ACTIVITY)

# Copy the routed database once
$(INPUTS)/%:
	mkdir -p $(@D)
	cp $(START_$(LEVEL))/$* $@

# Choose the resizes on the start's routed parasitics
# The rules are those of the release, also where the start is the raised copy.
$(OUTPUT)/resized/6_final.odb: $(START_ODB) $(START_SPEF) power/measures/downsize.tcl $(SESSION_SCRIPTS)
	mkdir -p $(@D)
	@echo "$(LEVEL): downsizing from $(START), log in $(@D)/downsize.log"
	$(call SESSION,$(@D),$(START_ODB),$(START_SPEF)) BASELINE_STATE=$(START_STATE) \
	  SETUP_GUARD=$(SETUP_GUARD) FANOUT_BOUND=$(FANOUT_BOUND) HOLD_REACH=$(HOLD_REACH) FLOPS=$(FLOPS) \
	  $(PIN) $(LAYOUT) power/measures/downsize.tcl > $(@D)/downsize.log 2>&1 || { tail -30 $(@D)/downsize.log; exit 1; }
	cp $(START_SPEF) $(@D)/6_final.spef
	@grep "^DOWNSIZE\|^Baseline" $(@D)/downsize.log

# Route and check in rounds until the list holds on its own wires
# Each round applies the list to the start, legalizes, reroutes the touched
# nets and extracts. The check then takes back the resizes on or beside the
# paths that break a rule, and the shorter list is routed afresh.
ROUNDS ?= 8
$(OUTPUT)/final/6_final.odb: $(OUTPUT)/resized/6_final.odb power/measures/downsize_route.tcl \
		power/measures/downsize_check.tcl $(SESSION_SCRIPTS)
	rm -rf $(OUTPUT)/round* $(@D)
	list=$(OUTPUT)/resized/resizes.tsv; \
	for round in $$(seq $(ROUNDS)); do \
	  folder=$(OUTPUT)/round$$round; \
	  mkdir -p $$folder/checked; \
	  echo "$(LEVEL): round $$round, routing $$(wc -l < $$list) resizes, log in $$folder/route.log"; \
	  $(call SESSION,$$folder,$(START_ODB),$(START_SPEF)) RESIZE_FILE=$$list FLOPS=$(FLOPS) \
	    $(PIN) $(LAYOUT) power/measures/downsize_route.tcl > $$folder/route.log 2>&1 \
	    || { tail -30 $$folder/route.log; exit 1; }; \
	  grep "^ROUTE" $$folder/route.log; \
	  if [ -f $$folder/retry.tsv ]; then list=$$folder/retry.tsv; continue; fi; \
	  $(call SESSION,$$folder/checked,$$folder/6_final.odb,$$folder/6_final.spef) \
	    BASELINE_STATE=$(OUTPUT)/resized/baseline.state RESIZE_FILE=$$list \
	    $(PIN) $(LAYOUT) power/measures/downsize_check.tcl > $$folder/checked/check.log 2>&1 \
	    || { tail -30 $$folder/checked/check.log; exit 1; }; \
	  grep "^CHECK\|^Took" $$folder/checked/check.log; \
	  if cmp -s $$folder/checked/resizes.tsv $$list; then \
	    mkdir -p $(@D) && cp $$folder/6_final.spef $$folder/6_final.def $$folder/route.figures.tsv \
	      $$folder/checked/check.figures.tsv $$list $(@D)/ && cp $$folder/6_final.odb $@ && exit 0; \
	  fi; \
	  list=$$folder/checked/resizes.tsv; \
	done; \
	echo "$(LEVEL): the resizes still break a rule after $(ROUNDS) rounds"; exit 1

# Time and price a copy
$(BASELINE)/baseline.figures.tsv: $(INPUTS)/6_final.odb $(INPUTS)/6_final.spef power/measures/vt_figures.tcl $(SESSION_SCRIPTS) $(ACTIVITY)
	mkdir -p $(@D)
	$(call SESSION,$(@D),$(INPUTS)/6_final.odb,$(INPUTS)/6_final.spef) FIGURES_LABEL=baseline \
	  $(PIN) $(LAYOUT) power/measures/vt_figures.tcl > $(@D)/figures.log 2>&1 || { tail -30 $(@D)/figures.log; exit 1; }

$(OUTPUT)/resized/resized.figures.tsv: $(OUTPUT)/resized/6_final.odb power/measures/vt_figures.tcl $(SESSION_SCRIPTS) $(ACTIVITY)
	$(call SESSION,$(@D),$<,$(@D)/6_final.spef) FIGURES_LABEL=resized \
	  $(PIN) $(LAYOUT) power/measures/vt_figures.tcl > $(@D)/figures.log 2>&1 || { tail -30 $(@D)/figures.log; exit 1; }

$(OUTPUT)/final/final.figures.tsv: $(OUTPUT)/final/6_final.odb power/measures/vt_figures.tcl $(SESSION_SCRIPTS) $(ACTIVITY)
	$(call SESSION,$(@D),$<,$(@D)/6_final.spef) FIGURES_LABEL=final \
	  $(PIN) $(LAYOUT) power/measures/vt_figures.tcl > $(@D)/figures.log 2>&1 || { tail -30 $(@D)/figures.log; exit 1; }

# Control: the unchanged start extracted again, to show what extraction alone moves
$(BASELINE)/extracted/6_final.spef: $(INPUTS)/6_final.odb power/measures/vt_extract.tcl $(SESSION_SCRIPTS)
	mkdir -p $(@D)
	$(call SESSION,$(@D),$<,$(INPUTS)/6_final.spef) \
	  $(PIN) $(LAYOUT) power/measures/vt_extract.tcl > $(@D)/extract.log 2>&1 || { tail -30 $(@D)/extract.log; exit 1; }

$(BASELINE)/extracted/extracted.figures.tsv: $(BASELINE)/extracted/6_final.spef power/measures/vt_figures.tcl $(SESSION_SCRIPTS) $(ACTIVITY)
	$(call SESSION,$(@D),$(INPUTS)/6_final.odb,$<) FIGURES_LABEL=extracted \
	  $(PIN) $(LAYOUT) power/measures/vt_figures.tcl > $(@D)/figures.log 2>&1 || { tail -30 $(@D)/figures.log; exit 1; }

.PHONY: control
control: $(BASELINE)/extracted/extracted.figures.tsv $(BASELINE)/baseline.figures.tsv
	@if diff $(BASELINE)/baseline.figures.tsv $<; then \
	  echo "$(LEVEL): extraction alone moves no figure"; \
	else \
	  echo "$(LEVEL): extraction alone moves the figures above"; \
	fi

# Gather the figures, timed on the rerouted and extracted wires
$(OUTPUT)/downsize.json: $(BASELINE)/baseline.figures.tsv $(OUTPUT)/resized/resized.figures.tsv \
		$(OUTPUT)/final/final.figures.tsv power/measures/vt_results.py
	python3 power/measures/vt_results.py --level $(LEVEL) --measure $(MEASURE) \
	  --baseline $(BASELINE)/baseline.figures.tsv --baseline-places $(BASELINE)/baseline.places.tsv \
	  --changed $(OUTPUT)/final/final.figures.tsv --changed-places $(OUTPUT)/final/final.places.tsv \
	  --estimate $(OUTPUT)/resized/resized.figures.tsv --counts $(OUTPUT)/resized/downsize.figures.tsv \
	  $(if $(filter raised,$(START)),--counts build/power/measures/vt/$(LEVEL)/raised/raise.figures.tsv) \
	  --check $(OUTPUT)/final/check.figures.tsv --route $(OUTPUT)/final/route.figures.tsv \
	  --rounds $(words $(wildcard $(OUTPUT)/round*/route.log)) \
	  $(addprefix --timing ,$(wildcard $(OUTPUT)/round*/route.figures.tsv $(OUTPUT)/round*/checked/check.figures.tsv)) \
	  --parasitics "resized cells' nets rerouted on the copy and the whole copy extracted again" \
	  --vehicle auto --output $@ || { cp $@ $(@:.json=.rejected.json) 2>/dev/null; exit 1; }
