# Buffer removal on copies of the routed levels

include tools/tools.mk

LEVEL ?= qpa_tile
LAYOUT_THREADS := 2
# Cores for the layout runs, such as 11,12, when runs share the machine
PIN_CORES ?=
START_qpa_tile := build/qpa_tile
START_qpa_array := build/qpa_array_eco
# START and OUTPUT, given on the command line, let a run begin from another
# routed copy (such as the threshold-raised one) and keep its own folder
START := $(START_$(LEVEL))
DEFAULT_OUTPUT := build/power/measures/buffers/$(LEVEL)
OUTPUT := $(DEFAULT_OUTPUT)
BASE := $(OUTPUT)/base
ACTIVITY_qpa_tile := build/power/activity/qpa_tile/workload.tsv
ACTIVITY_qpa_array := build/power/activity/qpa_array_eco/workload.tsv
ACTIVITY := $(ACTIVITY_$(LEVEL))
TILE_LIB_qpa_array := build/qpa_tile/qpa_tile_slow.lib
SESSION_SCRIPTS := power/measures/buffers_session.tcl
# New wires in the estimates are stretched by the detour factors, large merged
# nets get their late resistances scaled, and the trials keep the guards in ps
# above the floors
DETOUR ?= 1.15
DETOUR_MIN ?= 0.85
LARGE_NET_PINS ?= 16
LARGE_NET_RESISTANCE ?= 2.0
SETUP_GUARD ?= 3
HOLD_GUARD ?= 1
JOIN_WIRES ?= 1

.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: baseline screen estimate route routed power results

screen: $(OUTPUT)/trials.tsv
baseline: $(BASE)/figures.tsv
estimate: $(OUTPUT)/estimate/figures.tsv
route: $(OUTPUT)/routed/6_final.odb
routed: $(OUTPUT)/routed/figures.tsv
power: $(OUTPUT)/base/power.tsv $(OUTPUT)/estimate/power.tsv $(OUTPUT)/routed/power.tsv
ifeq ($(OUTPUT),$(DEFAULT_OUTPUT))
results: build/power/measures/buffers/buffers_$(LEVEL).json
else
# Refuse the results of another folder, because buffers_results.py reads the default one
results:
	@echo "buffers.mk: buffers_results.py reads only $(DEFAULT_OUTPUT), not $(OUTPUT)"; exit 1
endif

SESSION = LEVEL=$(LEVEL) PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=constraints/$(LEVEL).sdc \
	TILE_LIB=$(TILE_LIB_$(LEVEL)) BUFFERS_DETOUR=$(DETOUR) BUFFERS_DETOUR_MIN=$(DETOUR_MIN) \
	BUFFERS_LARGE_NET_PINS=$(LARGE_NET_PINS) BUFFERS_LARGE_NET_RESISTANCE=$(LARGE_NET_RESISTANCE)

# $(call RUN,script,log,environment)
RUN = mkdir -p $(dir $(2)) && echo "$(LEVEL): $(1), log in $(2)" && \
	$(SESSION) $(3) $(if $(PIN_CORES),taskset -c $(PIN_CORES)) $(LAYOUT) $(1) > $(2) 2>&1 \
	|| { tail -30 $(2); echo "Failed: $(2)"; exit 1; }

# Copy the routed database once
$(BASE)/6_final.%:
	mkdir -p $(@D)
	cp $(START)/6_final.$* $@

$(BASE)/6_final.plain.spef: $(BASE)/6_final.spef power/measures/buffers_spef.py
	python3 power/measures/buffers_spef.py $< $@

# Units that failed a routed check, with the round that found them
$(OUTPUT)/excluded.tsv:
	mkdir -p $(@D)
	touch $@

# Try every unit on estimated parasitics
$(OUTPUT)/trials.tsv: $(BASE)/6_final.odb $(BASE)/6_final.plain.spef $(OUTPUT)/excluded.tsv \
		power/measures/buffers.tcl $(SESSION_SCRIPTS)
	$(call RUN,power/measures/buffers.tcl,$(OUTPUT)/logs/screen.log,\
	  BUFFERS_DIR=$(OUTPUT) BUFFERS_DB=$(BASE)/6_final.odb BUFFERS_PLAIN_SPEF=$(BASE)/6_final.plain.spef \
	  BUFFERS_EXCLUDE=$(OUTPUT)/excluded.tsv BUFFERS_SETUP_GUARD=$(SETUP_GUARD) BUFFERS_HOLD_GUARD=$(HOLD_GUARD))

# Time the untouched copy on its routed parasitics
$(BASE)/figures.tsv: $(BASE)/6_final.odb $(BASE)/6_final.spef power/measures/buffers_check.tcl $(SESSION_SCRIPTS)
	$(call RUN,power/measures/buffers_check.tcl,$(OUTPUT)/logs/baseline.log,\
	  CHECK_ROLE=baseline CHECK_DIR=$(BASE) CHECK_DB=$(BASE)/6_final.odb CHECK_SPEF=$(BASE)/6_final.spef)

# Take the removed units out of a fresh copy and time it on estimates for the changed nets
$(OUTPUT)/estimate/figures.tsv: $(OUTPUT)/trials.tsv $(BASE)/figures.tsv $(BASE)/6_final.plain.spef \
		power/measures/buffers_check.tcl $(SESSION_SCRIPTS)
	$(call RUN,power/measures/buffers_check.tcl,$(OUTPUT)/logs/estimate.log,\
	  CHECK_ROLE=estimate CHECK_DIR=$(@D) CHECK_DB=$(BASE)/6_final.odb CHECK_SPEF=$(BASE)/6_final.spef \
	  CHECK_PLAIN_SPEF=$(BASE)/6_final.plain.spef \
	  CHECK_BASELINE=$(BASE)/figures.tsv CHECK_TRIALS=$(OUTPUT)/trials.tsv)

# Route the changed nets on a fresh copy and extract
$(OUTPUT)/routed/6_final.odb: $(OUTPUT)/trials.tsv $(BASE)/6_final.odb $(BASE)/6_final.spef power/measures/buffers_route.tcl $(SESSION_SCRIPTS)
	$(call RUN,power/measures/buffers_route.tcl,$(OUTPUT)/logs/route.log,\
	  BUFFERS_DIR=$(@D) STAGE_INPUT=$(BASE)/6_final.odb BUFFERS_SPEF=$(BASE)/6_final.spef \
	  BUFFERS_TRIALS=$(OUTPUT)/trials.tsv BUILD_DIR=$(@D) TILE_LEF=build/qpa_tile/qpa_tile.lef BUFFERS_JOIN_WIRES=$(JOIN_WIRES))

# Time the routed copy on its extracted wires
$(OUTPUT)/routed/figures.tsv: $(OUTPUT)/routed/6_final.odb $(BASE)/figures.tsv power/measures/buffers_check.tcl $(SESSION_SCRIPTS)
	$(call RUN,power/measures/buffers_check.tcl,$(OUTPUT)/logs/routed.log,\
	  CHECK_ROLE=routed CHECK_DIR=$(@D) CHECK_DB=$< CHECK_SPEF=$(@D)/6_final.spef \
	  CHECK_BASELINE=$(BASE)/figures.tsv CHECK_TRIALS=$(OUTPUT)/trials.tsv)

# Price a copy at the typical corner with the workload activity
# $(call POWER,folder,database,parasitics,removed nets)
POWER = $(call RUN,power/measures/buffers_power.tcl,$(1)/power.log,\
	POWER_DIR=$(1) POWER_DB=$(2) POWER_SPEF='$(3)' POWER_REMOVED_NETS=$(4) POWER_ACTIVITY=$(ACTIVITY))

$(BASE)/power.tsv: $(BASE)/6_final.odb $(BASE)/6_final.spef $(ACTIVITY) power/measures/buffers_power.tcl
	$(call POWER,$(BASE),$(BASE)/6_final.odb,$(BASE)/6_final.spef,)

$(OUTPUT)/estimate/power.tsv: $(OUTPUT)/estimate/figures.tsv $(ACTIVITY) power/measures/buffers_power.tcl
	$(call POWER,$(@D),$(@D)/6_final.odb,$(BASE)/6_final.spef $(@D)/merged_max.spef,$(@D)/removed_nets.txt)

$(OUTPUT)/routed/power.tsv: $(OUTPUT)/routed/figures.tsv $(ACTIVITY) power/measures/buffers_power.tcl
	$(call POWER,$(@D),$(@D)/6_final.odb,$(@D)/6_final.spef,$(@D)/removed_nets.txt)

# Gather the figures of the level
build/power/measures/buffers/buffers_$(LEVEL).json: $(OUTPUT)/routed/figures.tsv $(OUTPUT)/base/power.tsv \
		$(OUTPUT)/estimate/power.tsv $(OUTPUT)/routed/power.tsv power/measures/buffers_results.py
	python3 power/measures/buffers_results.py --level $(LEVEL) --output $@
