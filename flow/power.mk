# Power reports of the routed levels

# CORNER=fast takes the standard cells at FF (0.77 V, 0 C) and CORNER=slow at SS
# (0.63 V, 100 C), for the leakage of each corner.
CORNER ?= typical
POWER_THREADS ?= 2
POWER_NAME = workload$(if $(filter fast,$(CORNER)),_ff)$(if $(filter slow,$(CORNER)),_ss)
POWER_ACTIVITY_DIR ?= build/power/activity
POWER_REPORT_DIR ?= build/power/report
POWER_STAMPS := $(POWER_REPORT_DIR)/stamps
POWER_ACTIVITY_STAMPS := $(POWER_ACTIVITY_DIR)/stamps

# Sign-off figures of release 1.1 at TT
POWER_SIGNOFF_MW_qpa_tile := 10.77
POWER_SIGNOFF_MW_qpa_array_eco := 227.7

POWER_SDC_qpa_tile := $(SDC_qpa_tile)
POWER_SDC_qpa_array_eco := $(SDC_qpa_array)
POWER_LIMITS := signoff/qpa_array_eco.limits.toml

# Parasitics of the routed level, replaceable to compare with another extraction
POWER_SPEF_qpa_tile ?= build/qpa_tile/6_final.spef
POWER_SPEF_qpa_array_eco ?= build/qpa_array_eco/6_final.spef
POWER_TILE_VIEW_typical := build/qpa_tile/qpa_tile_typical.lib
POWER_TILE_VIEW_fast := build/qpa_tile/qpa_tile_fast.lib
POWER_TILE_VIEW_slow := build/qpa_tile/qpa_tile_slow.lib

# Targets that build each routed input
POWER_MAKES_qpa_tile := make final views LEVEL=qpa_tile
POWER_MAKES_qpa_array_eco := make eco

.PHONY: power-report power-activity
power-report: $(POWER_REPORT_DIR)/$(LEVEL)/$(POWER_NAME).json
power-activity: $(POWER_ACTIVITY_DIR)/$(LEVEL)/workload.tsv

# The routed databases are inputs and not prerequisites, so that a report
# never restarts the flow. A content stamp stands in for them.
# $(call POWER_STAMP,level,files)
POWER_STAMP = for file in $(2); do test -f $$file || { \
	  echo "power report: missing $$file, which '$(POWER_MAKES_$(1))' builds"; exit 1; }; done && \
	$(call STAMP,$(2))

# Activity of the workload run
# The array's run simulates the routed tile netlist inside the ECO'd top.
POWER_ACTIVITY_SOURCES := power/activity.py power/vcd_activity.cpp $(sort $(wildcard power/dump_*.sv))
POWER_SIMULATOR = $(SIMULATE) -nospecify --top {top} -f {files}
POWER_ACTIVITY_INPUTS_qpa_tile := build/qpa_tile/6_final.v tb/qpa_array_tb.sv
POWER_ACTIVITY_INPUTS_qpa_array_eco := build/qpa_array_eco/6_final.v build/qpa_tile/6_final.v \
	$(ECO_SOURCE)/tb/qpa_array_tb.sv

define POWER_ACTIVITY
$(POWER_ACTIVITY_DIR)/$(1)/workload.tsv: $(POWER_ACTIVITY_STAMPS)/activity_$(1).hash
	@echo "Simulating the workload on the routed $(1)"
	@python3 power/activity.py --level $(1) --simulator "$$(POWER_SIMULATOR)" --out $$(@D)

$(POWER_ACTIVITY_STAMPS)/activity_$(1).hash: FORCE
	@$$(call POWER_STAMP,$(1),$(POWER_ACTIVITY_INPUTS_$(1)) $(POWER_ACTIVITY_SOURCES))
endef

$(eval $(call POWER_ACTIVITY,qpa_tile))
$(eval $(call POWER_ACTIVITY,qpa_array_eco))

# Analysis by the layout tool
# $(call POWER_ANALYSIS,level,corner,name)
define POWER_ANALYSIS
$(POWER_REPORT_DIR)/$(1)/$(3).raw/done: $(POWER_STAMPS)/$(1)_$(3).hash \
		$(POWER_ACTIVITY_DIR)/$(1)/workload.tsv power/report.tcl power/activity.tcl
	@echo "Analysing the power of $(1) at $(2)"
	@rm -rf $$(@D) && mkdir -p $$(@D)
	@POWER_LEVEL=$(1) POWER_CORNER=$(2) POWER_RAW_DIR=$$(@D) PLATFORM_DIR=$(PLATFORM_DIR) \
	  POWER_DB=build/$(1)/6_final.odb POWER_SPEF=$(POWER_SPEF_$(1)) POWER_SDC=$(POWER_SDC_$(1)) \
	  POWER_ACTIVITY=$(POWER_ACTIVITY_DIR)/$(1)/workload.tsv \
	  POWER_IDLE_ACTIVITY=$(POWER_ACTIVITY_DIR)/$(1)/idle.tsv \
	  POWER_COPIES=$(if $(filter qpa_tile,$(1)),$(POWER_ACTIVITY_DIR)/qpa_tile/copies) \
	  POWER_TILE_LIB=$(if $(filter qpa_array_eco,$(1)),$(POWER_TILE_VIEW_$(2))) \
	  $$(LAYOUT) power/report.tcl \
	  > $(POWER_REPORT_DIR)/$(1)/$(3).log 2>&1 \
	  || { tail -20 $(POWER_REPORT_DIR)/$(1)/$(3).log; exit 1; }
	@grep "^power report:" $(POWER_REPORT_DIR)/$(1)/$(3).log | grep -v "^power report: copy "

$(POWER_REPORT_DIR)/$(1)/$(3).raw/done: LAYOUT_THREADS = $(POWER_THREADS)

$(POWER_STAMPS)/$(1)_$(3).hash: FORCE
	@$$(call POWER_STAMP,$(1),build/$(1)/6_final.odb $(POWER_SPEF_$(1)) $(POWER_SDC_$(1)) \
	  $(if $(filter qpa_array_eco,$(1)),$(POWER_TILE_VIEW_$(2))))
endef

$(eval $(call POWER_ANALYSIS,qpa_tile,typical,workload))
$(eval $(call POWER_ANALYSIS,qpa_tile,fast,workload_ff))
$(eval $(call POWER_ANALYSIS,qpa_tile,slow,workload_ss))
$(eval $(call POWER_ANALYSIS,qpa_array_eco,typical,workload))
$(eval $(call POWER_ANALYSIS,qpa_array_eco,fast,workload_ff))
$(eval $(call POWER_ANALYSIS,qpa_array_eco,slow,workload_ss))

# Decode synthesized alone, for the size of qpa_decode
$(POWER_REPORT_DIR)/decode/1_synth.v: rtl/tile/qpa_decode.sv tools/synth.tcl
	@echo "Synthesizing qpa_decode alone"
	@$(call SYNTHESIZE_INTO,qpa_decode,$(@D),rtl/tile/qpa_decode.sv,,,)

$(POWER_REPORT_DIR)/decode/1_synth.v: SYNTH_THREADS = $(POWER_THREADS)

# Breakdown
# $(call POWER_BREAKDOWN,level,corner,name)
define POWER_BREAKDOWN
$(POWER_REPORT_DIR)/$(1)/$(3).json: $(POWER_REPORT_DIR)/$(1)/$(3).raw/done power/report.py \
		$(if $(filter qpa_array_eco,$(1)),$(POWER_REPORT_DIR)/qpa_tile/$(3).json $(POWER_LIMITS)) \
		$(if $(filter qpa_tile,$(1)),$(POWER_REPORT_DIR)/decode/1_synth.v)
	@echo "Breaking down the power of $(1) at $(2)"
	@python3 power/report.py --level $(1) --corner $(2) --raw $(POWER_REPORT_DIR)/$(1)/$(3).raw \
	  --activity $(POWER_ACTIVITY_DIR)/$(1)/workload.tsv \
	  --idle-activity $(POWER_ACTIVITY_DIR)/$(1)/idle.tsv \
	  --signoff-mw $(POWER_SIGNOFF_MW_$(1)) --parasitics $(POWER_SPEF_$(1)) \
	  $(if $(filter qpa_array_eco,$(1)),--tile-report $(POWER_REPORT_DIR)/qpa_tile/$(3).json --limits $(POWER_LIMITS)) \
	  $(if $(filter qpa_tile,$(1)),--decode-synthesis $(POWER_REPORT_DIR)/decode/1_synth.v) \
	  --json $$@ --table $(POWER_REPORT_DIR)/$(1)/$(3).rst
endef

$(eval $(call POWER_BREAKDOWN,qpa_tile,typical,workload))
$(eval $(call POWER_BREAKDOWN,qpa_tile,fast,workload_ff))
$(eval $(call POWER_BREAKDOWN,qpa_tile,slow,workload_ss))
$(eval $(call POWER_BREAKDOWN,qpa_array_eco,typical,workload))
$(eval $(call POWER_BREAKDOWN,qpa_array_eco,fast,workload_ff))
$(eval $(call POWER_BREAKDOWN,qpa_array_eco,slow,workload_ss))

# Clock gating estimate of the free-running registers
# The share of cycles in which a register group keeps its value comes from
# the RTL run of the workload, and the power it would save from the routed
# level's own clock-only analysis.
POWER_GATING_DIR ?= build/power/gating
POWER_LEVEL_MW_qpa_tile := 10.77
POWER_LEVEL_MW_qpa_array_eco := 13.81
POWER_COPIES_qpa_tile := 14
POWER_COPIES_qpa_array_eco := 1
POWER_SETTINGS_qpa_tile := qpa_tile
POWER_SETTINGS_qpa_array_eco := qpa_array
POWER_RTL_SIMULATOR = $(SIMULATE) --top {top} -f {files}

.PHONY: power-gating
power-gating: $(POWER_GATING_DIR)/$(LEVEL)/timing.tsv

define POWER_GATING
$(POWER_GATING_DIR)/$(1)/gating.json: power/clock_gating.py build/$(1)/1_synth.registers.tsv
	@echo "Simulating the workload at RTL for the registers of $(1)"
	@python3 power/clock_gating.py --level $(1) --simulator "$$(POWER_RTL_SIMULATOR)" --out $$(@D)

$(POWER_GATING_DIR)/$(1)/estimate.json: $(POWER_GATING_DIR)/$(1)/gating.json power/gating_estimate.py \
		$(POWER_REPORT_DIR)/$(1)/workload.raw/done $(POWER_REPORT_DIR)/qpa_tile/workload.raw/done
	@echo "Estimating clock gates for $(1)"
	@python3 power/gating_estimate.py --level $(1) --gating $$< \
	  --registers build/$(1)/1_synth.registers.tsv --raw $(POWER_REPORT_DIR)/$(1)/workload.raw \
	  --gate-raw $(POWER_REPORT_DIR)/qpa_tile/workload.raw --level-mw $(POWER_LEVEL_MW_$(1)) \
	  --array-mw $(POWER_SIGNOFF_MW_qpa_array_eco) --copies $(POWER_COPIES_$(1)) \
	  --json $$@ --table $(POWER_GATING_DIR)/$(1)/estimate.rst

$(POWER_GATING_DIR)/$(1)/timing.tsv: $(POWER_GATING_DIR)/$(1)/estimate.json power/gating_timing.tcl \
		$(POWER_STAMPS)/$(1)_workload.hash
	@echo "Timing the registers that the gates would stop in $(1)"
	@LEVEL=$(POWER_SETTINGS_$(1)) PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(POWER_SDC_$(1)) \
	  GATING_DB=build/$(1)/6_final.odb GATING_SPEF=$(POWER_SPEF_$(1)) \
	  TILE_LIB=$(POWER_TILE_VIEW_slow) GATING_OUT=$$@ \
	  GATING_STEMS="$$$$(python3 -c 'import json, sys; print(" ".join(row["stem"] for row in json.load(open(sys.argv[1]))["groups"] if row["gates"] and row["saving_mw"] > 0))' $$<)" \
	  $$(LAYOUT) power/gating_timing.tcl > $(POWER_GATING_DIR)/$(1)/timing.log 2>&1 \
	  || { tail -20 $(POWER_GATING_DIR)/$(1)/timing.log; exit 1; }
	@grep "^gating timing:" $(POWER_GATING_DIR)/$(1)/timing.log

$(POWER_GATING_DIR)/$(1)/timing.tsv: LAYOUT_THREADS = $(POWER_THREADS)
endef

$(eval $(call POWER_GATING,qpa_tile))
$(eval $(call POWER_GATING,qpa_array_eco))
