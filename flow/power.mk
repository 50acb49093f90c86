# Power reports of the routed levels

# CORNER=fast takes the standard cells at FF (0.77 V, 0 C) and CORNER=slow at SS
# (0.63 V, 100 C), for the leakage of each corner.
CORNER ?= typical
POWER_THREADS ?= 2
POWER_NAME = workload$(if $(filter fast,$(CORNER)),_ff)$(if $(filter slow,$(CORNER)),_ss)

# Levels and the tile inside each
# qpa_tile and qpa_array_eco are release 1.1, qpa_tile_lp and qpa_array_lp
# the low-power base of release 1.2, qpa_tile_13 and qpa_array_13 the
# production base of release 1.3, and qpa_tile_20 and qpa_array_20 the
# speed grade of release 2.0.
POWER_TILE_LEVELS := qpa_tile qpa_tile_lp qpa_tile_13 qpa_tile_20
POWER_ARRAY_LEVELS := qpa_array_eco qpa_array_lp qpa_array_13 qpa_array_20
POWER_TILE_OF_qpa_tile := qpa_tile
POWER_TILE_OF_qpa_tile_lp := qpa_tile_lp
POWER_TILE_OF_qpa_tile_13 := qpa_tile_13
POWER_TILE_OF_qpa_tile_20 := qpa_tile_20
POWER_TILE_OF_qpa_array_eco := qpa_tile
POWER_TILE_OF_qpa_array_lp := qpa_tile_lp
POWER_TILE_OF_qpa_array_13 := qpa_tile_13
POWER_TILE_OF_qpa_array_20 := qpa_tile_20
power_is_array = $(filter $(POWER_ARRAY_LEVELS),$(1))

# Routed inputs of each level
POWER_BUILD_qpa_tile := build/qpa_tile
POWER_BUILD_qpa_tile_lp := build/qpa_tile_lp
POWER_BUILD_qpa_array_eco := build/qpa_array_eco
POWER_BUILD_qpa_array_lp := build/qpa_array_lp
POWER_BUILD_qpa_tile_13 := build/qpa_tile_13
POWER_BUILD_qpa_array_13 := build/qpa_array_13
POWER_BUILD_qpa_tile_20 := build/qpa_tile_20
POWER_BUILD_qpa_array_20 := build/qpa_array_20

# A layout experiment of a tile level
# POWER_BUILD=folder reads 6_final.odb, 6_final.v and 6_final.spef from that
# folder in place of the level's own. The results go to a folder named after
# the last two parts of its path (e1_out for .../e1/out), so the release
# reports are left alone.
ifdef POWER_BUILD
ifeq ($(filter $(LEVEL),$(POWER_TILE_LEVELS)),)
$(error POWER_BUILD takes a routed tile, so LEVEL must be one of $(POWER_TILE_LEVELS), not $(LEVEL))
endif
POWER_BUILD_$(LEVEL) := $(patsubst %/,%,$(POWER_BUILD))
POWER_EXPERIMENT := $(notdir $(patsubst %/,%,$(dir $(abspath $(POWER_BUILD)))))_$(notdir $(abspath $(POWER_BUILD)))
POWER_EXPERIMENT_DIR ?= build/power/experiments/$(POWER_EXPERIMENT)
POWER_ACTIVITY_DIR ?= $(POWER_EXPERIMENT_DIR)/activity
POWER_REPORT_DIR ?= $(POWER_EXPERIMENT_DIR)/report
POWER_GATING_DIR ?= $(POWER_EXPERIMENT_DIR)/gating
endif

POWER_ACTIVITY_DIR ?= build/power/activity
POWER_REPORT_DIR ?= build/power/report
POWER_STAMPS := $(POWER_REPORT_DIR)/stamps
POWER_ACTIVITY_STAMPS := $(POWER_ACTIVITY_DIR)/stamps

# Sign-off figures at TT that each level is compared with
# Releases 1.1 and 1.2 are compared with release 1.1's figures, the
# production base with release 1.2's and the speed grade with release 1.4's
# (whose tile is qpa_tile_13). The goals come from the locked limits.
POWER_SIGNOFF_MW_qpa_tile := 10.77
POWER_SIGNOFF_MW_qpa_tile_lp := 10.77
POWER_SIGNOFF_MW_qpa_tile_13 := 10.199
POWER_SIGNOFF_MW_qpa_tile_20 := 10.163
POWER_SIGNOFF_MW_qpa_array_eco := 227.7
POWER_SIGNOFF_MW_qpa_array_lp := 227.7
POWER_SIGNOFF_MW_qpa_array_13 := 197.15
POWER_SIGNOFF_MW_qpa_array_20 := 196.31
POWER_SIGNOFF_RELEASE_qpa_tile_13 := 1.2
POWER_SIGNOFF_RELEASE_qpa_array_13 := 1.2
POWER_SIGNOFF_RELEASE_qpa_tile_20 := 1.4
POWER_SIGNOFF_RELEASE_qpa_array_20 := 1.4
POWER_LIMITS_qpa_tile :=
POWER_LIMITS_qpa_tile_lp := signoff/qpa_tile_lp.limits.toml
POWER_LIMITS_qpa_tile_13 := signoff/qpa_tile_13.limits.toml
POWER_LIMITS_qpa_tile_20 := signoff/qpa_tile_20.limits.toml
POWER_LIMITS_qpa_array_eco := signoff/qpa_array_eco.limits.toml
POWER_LIMITS_qpa_array_lp := signoff/qpa_array_lp.limits.toml
POWER_LIMITS_qpa_array_13 := signoff/qpa_array_13.limits.toml
POWER_LIMITS_qpa_array_20 := signoff/qpa_array_20.limits.toml

# Release 1.4's figures were signed off at 833 ps, so the speed grade is
# also compared with them at its own period for the same energy per cycle.
POWER_SIGNOFF_PERIOD_NS_qpa_tile_20 := 0.833
POWER_SIGNOFF_PERIOD_NS_qpa_array_20 := 0.833

POWER_SDC_qpa_tile := $(SDC_qpa_tile)
POWER_SDC_qpa_tile_lp := $(SDC_qpa_tile)
POWER_SDC_qpa_array_eco := $(SDC_qpa_array)
POWER_SDC_qpa_array_lp := $(SDC_qpa_array)
POWER_SDC_qpa_tile_13 := $(SDC_qpa_tile)
POWER_SDC_qpa_array_13 := $(SDC_qpa_array)
POWER_SDC_qpa_tile_20 := constraints/qpa_tile_20.sdc
POWER_SDC_qpa_array_20 := constraints/qpa_array_20.sdc

# Parasitics of the routed level, replaceable to compare with another extraction
POWER_SPEF_qpa_tile ?= $(POWER_BUILD_qpa_tile)/6_final.spef
POWER_SPEF_qpa_tile_lp ?= $(POWER_BUILD_qpa_tile_lp)/6_final.spef
POWER_SPEF_qpa_array_eco ?= $(POWER_BUILD_qpa_array_eco)/6_final.spef
POWER_SPEF_qpa_array_lp ?= $(POWER_BUILD_qpa_array_lp)/6_final.spef
POWER_SPEF_qpa_tile_13 ?= $(POWER_BUILD_qpa_tile_13)/6_final.spef
POWER_SPEF_qpa_array_13 ?= $(POWER_BUILD_qpa_array_13)/6_final.spef
POWER_SPEF_qpa_tile_20 ?= $(POWER_BUILD_qpa_tile_20)/6_final.spef
POWER_SPEF_qpa_array_20 ?= $(POWER_BUILD_qpa_array_20)/6_final.spef
power_tile_view = $(POWER_BUILD_$(POWER_TILE_OF_$(1)))/qpa_tile_$(2).lib

# Targets that build each routed input
POWER_MAKES_qpa_tile := make final views LEVEL=qpa_tile
POWER_MAKES_qpa_tile_lp := make lp-sources and make final views LEVEL=qpa_tile_lp
POWER_MAKES_qpa_array_eco := make eco
POWER_MAKES_qpa_array_lp := make lp-sources and make final gds LEVEL=qpa_array_lp
POWER_MAKES_qpa_tile_13 := make prod-sources and make final views LEVEL=qpa_tile_13
POWER_MAKES_qpa_array_13 := make prod-sources and make final gds LEVEL=qpa_array_13
POWER_MAKES_qpa_tile_20 := make speed-sources and make final views LEVEL=qpa_tile_20
POWER_MAKES_qpa_array_20 := make speed-sources and make final gds LEVEL=qpa_array_20
ifdef POWER_BUILD
POWER_MAKES_$(LEVEL) := the layout run in $(POWER_BUILD_$(LEVEL))
endif

.PHONY: power-report power-activity
power-report: $(POWER_REPORT_DIR)/$(LEVEL)/$(POWER_NAME).json
power-activity: $(POWER_ACTIVITY_DIR)/$(LEVEL)/workload.tsv

# The routed databases are inputs and not prerequisites, so that a report
# never restarts the flow. A content stamp stands in for them.
# $(call POWER_STAMP,level,files)
POWER_STAMP = for file in $(2); do test -f $$file || { \
	  echo "power report: missing $$file (from $(POWER_MAKES_$(1)))"; exit 1; }; done && \
	$(call STAMP,$(2))

# Activity of the workload run
# An array's run simulates the routed tile netlist inside the routed top. A
# tile's run simulates it inside the top's RTL of the same release.
POWER_ACTIVITY_SOURCES := power/activity.py power/vcd_activity.cpp $(sort $(wildcard power/dump_*.sv))
POWER_SIMULATOR = $(SIMULATE) -nospecify --top {top} -f {files}
POWER_ACTIVITY_INPUTS_qpa_tile = $(POWER_BUILD_qpa_tile)/6_final.v tb/qpa_array_tb.sv
POWER_ACTIVITY_INPUTS_qpa_tile_lp = $(POWER_BUILD_qpa_tile_lp)/6_final.v $(LP_SOURCE)/tb/qpa_array_tb.sv \
	$(filter-out %/qpa_tile.sv,$(RTL_qpa_array_lp))
POWER_ACTIVITY_INPUTS_qpa_array_eco = $(POWER_BUILD_qpa_array_eco)/6_final.v $(POWER_BUILD_qpa_tile)/6_final.v \
	$(ECO_SOURCE)/tb/qpa_array_tb.sv
POWER_ACTIVITY_INPUTS_qpa_array_lp = $(POWER_BUILD_qpa_array_lp)/6_final.v $(POWER_BUILD_qpa_tile_lp)/6_final.v \
	$(LP_SOURCE)/tb/qpa_array_tb.sv
POWER_ACTIVITY_INPUTS_qpa_tile_13 = $(POWER_BUILD_qpa_tile_13)/6_final.v $(PROD_SOURCE)/tb/qpa_array_tb.sv \
	$(filter-out %/qpa_tile.sv,$(RTL_qpa_array_13))
POWER_ACTIVITY_INPUTS_qpa_array_13 = $(POWER_BUILD_qpa_array_13)/6_final.v $(POWER_BUILD_qpa_tile_13)/6_final.v \
	$(PROD_SOURCE)/tb/qpa_array_tb.sv
POWER_ACTIVITY_INPUTS_qpa_tile_20 = $(POWER_BUILD_qpa_tile_20)/6_final.v $(S20_SOURCE)/tb/qpa_array_tb.sv \
	$(filter-out %/qpa_tile.sv,$(RTL_qpa_array_20))
POWER_ACTIVITY_INPUTS_qpa_array_20 = $(POWER_BUILD_qpa_array_20)/6_final.v $(POWER_BUILD_qpa_tile_20)/6_final.v \
	$(S20_SOURCE)/tb/qpa_array_tb.sv

define POWER_ACTIVITY
$(POWER_ACTIVITY_DIR)/$(1)/workload.tsv: $(POWER_ACTIVITY_STAMPS)/activity_$(1).hash
	@echo "Simulating the workload on the routed $(1)"
	@python3 power/activity.py --level $(1) --simulator "$$(POWER_SIMULATOR)" --out $$(@D) \
	  --netlist $(POWER_BUILD_$(1))/6_final.v --tile-netlist $(POWER_BUILD_$(POWER_TILE_OF_$(1)))/6_final.v

$(POWER_ACTIVITY_STAMPS)/activity_$(1).hash: FORCE
	@$$(call POWER_STAMP,$(1),$$(POWER_ACTIVITY_INPUTS_$(1)) designs/$(1).json $(POWER_ACTIVITY_SOURCES))
endef

$(foreach level,$(POWER_TILE_LEVELS) $(POWER_ARRAY_LEVELS),$(eval $(call POWER_ACTIVITY,$(level))))

# Analysis by the layout tool
# $(call POWER_ANALYSIS,level,corner,name)
define POWER_ANALYSIS
$(POWER_REPORT_DIR)/$(1)/$(3).raw/done: $(POWER_STAMPS)/$(1)_$(3).hash \
		$(POWER_ACTIVITY_DIR)/$(1)/workload.tsv power/report.tcl power/activity.tcl
	@echo "Analysing the power of $(1) at $(2)"
	@rm -rf $$(@D) && mkdir -p $$(@D)
	@POWER_LEVEL=$(1) POWER_CORNER=$(2) POWER_RAW_DIR=$$(@D) PLATFORM_DIR=$(PLATFORM_DIR) \
	  POWER_DB=$(POWER_BUILD_$(1))/6_final.odb POWER_SPEF=$(POWER_SPEF_$(1)) POWER_SDC=$(POWER_SDC_$(1)) \
	  POWER_ACTIVITY=$(POWER_ACTIVITY_DIR)/$(1)/workload.tsv \
	  POWER_IDLE_ACTIVITY=$(POWER_ACTIVITY_DIR)/$(1)/idle.tsv \
	  POWER_COPIES=$(if $(call power_is_array,$(1)),,$(POWER_ACTIVITY_DIR)/$(1)/copies) \
	  POWER_TILE_LIB=$(if $(call power_is_array,$(1)),$(call power_tile_view,$(1),$(2))) \
	  $$(LAYOUT) power/report.tcl \
	  > $(POWER_REPORT_DIR)/$(1)/$(3).log 2>&1 \
	  || { tail -20 $(POWER_REPORT_DIR)/$(1)/$(3).log; exit 1; }
	@grep "^power report:" $(POWER_REPORT_DIR)/$(1)/$(3).log | grep -v "^power report: copy "

$(POWER_REPORT_DIR)/$(1)/$(3).raw/done: LAYOUT_THREADS = $(POWER_THREADS)

$(POWER_STAMPS)/$(1)_$(3).hash: FORCE
	@$$(call POWER_STAMP,$(1),$(POWER_BUILD_$(1))/6_final.odb $(POWER_SPEF_$(1)) $(POWER_SDC_$(1)) \
	  $(if $(call power_is_array,$(1)),$(call power_tile_view,$(1),$(2))))
endef

$(foreach level,$(POWER_TILE_LEVELS) $(POWER_ARRAY_LEVELS),\
	$(eval $(call POWER_ANALYSIS,$(level),typical,workload))\
	$(eval $(call POWER_ANALYSIS,$(level),fast,workload_ff))\
	$(eval $(call POWER_ANALYSIS,$(level),slow,workload_ss)))

# Decode synthesized alone, for the size of qpa_decode
# The paths of the patched copies are written out, because flow/lp.mk,
# flow/prod.mk and flow/speed.mk are read after this file.
POWER_DECODE_qpa_tile := rtl/tile/qpa_decode.sv
POWER_DECODE_qpa_tile_lp := build/qpa_lp/src/rtl/tile/qpa_decode.sv
POWER_DECODE_qpa_tile_13 := build/qpa_13/src/rtl/tile/qpa_decode.sv
POWER_DECODE_qpa_tile_20 := build/qpa_20/src/rtl/tile/qpa_decode.sv

define POWER_DECODE
$(POWER_REPORT_DIR)/$(1)/decode/1_synth.v: $(POWER_DECODE_$(1)) tools/synth.tcl
	@echo "Synthesizing the qpa_decode of $(1) alone"
	@$$(call SYNTHESIZE_INTO,qpa_decode,$$(@D),$(POWER_DECODE_$(1)),,,)

$(POWER_REPORT_DIR)/$(1)/decode/1_synth.v: SYNTH_THREADS = $(POWER_THREADS)
endef

$(foreach level,$(POWER_TILE_LEVELS),$(eval $(call POWER_DECODE,$(level))))

# Release reports that the production base is set beside
# The earlier report is read as it stands and is no prerequisite, so that a
# change to the scripts does not run release 1.2 again.
POWER_BESIDE_DIR := build/power/report
POWER_BESIDE_qpa_tile_13 := qpa_tile_lp
POWER_BESIDE_qpa_array_13 := qpa_array_lp
power_beside = $(if $(POWER_BESIDE_$(1)),$(POWER_BESIDE_DIR)/$(POWER_BESIDE_$(1))/$(2).json)

# Breakdown
# $(call POWER_BREAKDOWN,level,corner,name)
define POWER_BREAKDOWN
$(POWER_REPORT_DIR)/$(1)/$(3).json: $(POWER_REPORT_DIR)/$(1)/$(3).raw/done power/report.py $(POWER_LIMITS_$(1)) \
		$(if $(call power_is_array,$(1)),$(POWER_REPORT_DIR)/$(POWER_TILE_OF_$(1))/$(3).json,\
		$(POWER_REPORT_DIR)/$(1)/decode/1_synth.v)
	@echo "Breaking down the power of $(1) at $(2)"
	@$(if $(POWER_BESIDE_$(1)),test -f $(call power_beside,$(1),$(3)) || { echo "power report: missing \
	  $(call power_beside,$(1),$(3)) (from make power-report LEVEL=$(POWER_BESIDE_$(1)) CORNER=$(2))"; exit 1; },:)
	@python3 power/report.py --level $(1) --corner $(2) --raw $(POWER_REPORT_DIR)/$(1)/$(3).raw \
	  --activity $(POWER_ACTIVITY_DIR)/$(1)/workload.tsv \
	  --idle-activity $(POWER_ACTIVITY_DIR)/$(1)/idle.tsv \
	  --signoff-mw $(POWER_SIGNOFF_MW_$(1)) --parasitics $(POWER_SPEF_$(1)) \
	  $(if $(POWER_SIGNOFF_RELEASE_$(1)),--signoff-release $(POWER_SIGNOFF_RELEASE_$(1))) \
	  $(if $(POWER_SIGNOFF_PERIOD_NS_$(1)),--signoff-period-ns $(POWER_SIGNOFF_PERIOD_NS_$(1))) \
	  $(if $(POWER_BESIDE_$(1)),--beside $(call power_beside,$(1),$(3))) \
	  $(if $(POWER_LIMITS_$(1)),--limits $(POWER_LIMITS_$(1))) \
	  $(if $(call power_is_array,$(1)),--tile-report $(POWER_REPORT_DIR)/$(POWER_TILE_OF_$(1))/$(3).json,\
	  --decode-synthesis $(POWER_REPORT_DIR)/$(1)/decode/1_synth.v) \
	  --json $$@ --table $(POWER_REPORT_DIR)/$(1)/$(3).rst
endef

$(foreach level,$(POWER_TILE_LEVELS) $(POWER_ARRAY_LEVELS),\
	$(eval $(call POWER_BREAKDOWN,$(level),typical,workload))\
	$(eval $(call POWER_BREAKDOWN,$(level),fast,workload_ff))\
	$(eval $(call POWER_BREAKDOWN,$(level),slow,workload_ss)))

# Levels of the clock gating estimate and the extraction comparison
# These studies serve releases 1.1 to 1.3 and take no speed grade level.
POWER_STUDY_LEVELS := $(filter-out %_20,$(POWER_TILE_LEVELS) $(POWER_ARRAY_LEVELS))

# Clock gating estimate of the free-running registers
# The share of cycles in which a register group keeps its value comes from
# the RTL run of the workload, and the power it would save from the routed
# level's own clock-only analysis. The level figures are release 1.1's.
POWER_GATING_DIR ?= build/power/gating
POWER_LEVEL_MW_qpa_tile := 10.77
POWER_LEVEL_MW_qpa_tile_lp := 10.77
POWER_LEVEL_MW_qpa_array_eco := 13.81
POWER_LEVEL_MW_qpa_array_lp := 13.81
POWER_LEVEL_MW_qpa_tile_13 := 10.77
POWER_LEVEL_MW_qpa_array_13 := 13.81
POWER_COPIES_qpa_tile := 14
POWER_COPIES_qpa_tile_lp := 14
POWER_COPIES_qpa_array_eco := 1
POWER_COPIES_qpa_array_lp := 1
POWER_COPIES_qpa_tile_13 := 14
POWER_COPIES_qpa_array_13 := 1
POWER_SETTINGS_qpa_tile := qpa_tile
POWER_SETTINGS_qpa_tile_lp := qpa_tile
POWER_SETTINGS_qpa_array_eco := qpa_array
POWER_SETTINGS_qpa_array_lp := qpa_array
POWER_SETTINGS_qpa_tile_13 := qpa_tile
POWER_SETTINGS_qpa_array_13 := qpa_array
POWER_RTL_SIMULATOR = $(SIMULATE) --top {top} -f {files}

.PHONY: power-gating
power-gating: $(POWER_GATING_DIR)/$(LEVEL)/timing.tsv

define POWER_GATING
$(POWER_GATING_DIR)/$(1)/gating.json: power/clock_gating.py power/activity.py build/$(1)/1_synth.registers.tsv
	@echo "Simulating the workload at RTL for the registers of $(1)"
	@python3 power/clock_gating.py --level $(1) --simulator "$$(POWER_RTL_SIMULATOR)" --out $$(@D)

$(POWER_GATING_DIR)/$(1)/estimate.json: $(POWER_GATING_DIR)/$(1)/gating.json power/gating_estimate.py \
		$(POWER_REPORT_DIR)/$(1)/workload.raw/done $(POWER_REPORT_DIR)/$(POWER_TILE_OF_$(1))/workload.raw/done
	@echo "Estimating clock gates for $(1)"
	@python3 power/gating_estimate.py --level $(1) --gating $$< \
	  --registers build/$(1)/1_synth.registers.tsv --raw $(POWER_REPORT_DIR)/$(1)/workload.raw \
	  --gate-raw $(POWER_REPORT_DIR)/$(POWER_TILE_OF_$(1))/workload.raw --level-mw $(POWER_LEVEL_MW_$(1)) \
	  --array-mw $(POWER_SIGNOFF_MW_qpa_array_eco) --copies $(POWER_COPIES_$(1)) \
	  --json $$@ --table $(POWER_GATING_DIR)/$(1)/estimate.rst

$(POWER_GATING_DIR)/$(1)/timing.tsv: $(POWER_GATING_DIR)/$(1)/estimate.json power/gating_timing.tcl \
		$(POWER_STAMPS)/$(1)_workload.hash
	@echo "Timing the registers that the gates would stop in $(1)"
	@LEVEL=$(POWER_SETTINGS_$(1)) PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(POWER_SDC_$(1)) \
	  GATING_DB=$(POWER_BUILD_$(1))/6_final.odb GATING_SPEF=$(POWER_SPEF_$(1)) \
	  TILE_LIB=$(call power_tile_view,$(1),slow) GATING_OUT=$$@ \
	  GATING_STEMS="$$$$(python3 -c 'import json, sys; print(" ".join(row["stem"] for row in json.load(open(sys.argv[1]))["groups"] if row["gates"] and row["saving_mw"] > 0))' $$<)" \
	  $$(LAYOUT) power/gating_timing.tcl > $(POWER_GATING_DIR)/$(1)/timing.log 2>&1 \
	  || { tail -20 $(POWER_GATING_DIR)/$(1)/timing.log; exit 1; }
	@grep "^gating timing:" $(POWER_GATING_DIR)/$(1)/timing.log

$(POWER_GATING_DIR)/$(1)/timing.tsv: LAYOUT_THREADS = $(POWER_THREADS)
endef

$(foreach level,$(POWER_STUDY_LEVELS),$(eval $(call POWER_GATING,$(level))))

# Extraction comparison
# The layout tool and OpenROAD each extract the routed DEF with the kit's
# rules, and each SPEF is timed in the session of the power measures.
POWER_EXTRACTION_DIR ?= build/power/extraction
POWER_EXTRACT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach tag,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
power_extract_lefs = $(POWER_EXTRACT_LEFS) \
	$(if $(call power_is_array,$(1)),$(SRAM_LEFS) build/$(POWER_TILE_OF_$(1))/qpa_tile.lef)
POWER_EXTRACTION_TIMERS := layout open

.PHONY: power-extraction
power-extraction: $(POWER_EXTRACTION_DIR)/$(LEVEL)/extraction.json

define POWER_EXTRACTION
$(POWER_EXTRACTION_DIR)/$(1)/def.hash: FORCE
	@$$(call POWER_STAMP,$(1),$(POWER_BUILD_$(1))/6_final.def $(POWER_BUILD_$(1))/6_final.odb \
	  $(POWER_BUILD_$(1))/6_final.spef $(if $(call power_is_array,$(1)),$(call power_tile_view,$(1),slow)))

$(POWER_EXTRACTION_DIR)/$(1)/layout.spef: $(POWER_EXTRACTION_DIR)/$(1)/def.hash power/extraction.tcl
	@echo "Extracting $(1) with the layout tool"
	@EXTRACT_LEFS="$(call power_extract_lefs,$(1))" EXTRACT_DEF=$(POWER_BUILD_$(1))/6_final.def EXTRACT_SPEF=$$@ \
	  PLATFORM_DIR=$(PLATFORM_DIR) $$(LAYOUT) power/extraction.tcl > $$(@:.spef=.log) 2>&1 \
	  || { tail -20 $$(@:.spef=.log); exit 1; }
	@grep "^extraction:" $$(@:.spef=.log)

$(POWER_EXTRACTION_DIR)/$(1)/layout.spef: LAYOUT_THREADS = $(POWER_THREADS)

$(POWER_EXTRACTION_DIR)/$(1)/open.spef: $(POWER_EXTRACTION_DIR)/$(1)/def.hash power/extraction.tcl
	@echo "Extracting $(1) with OpenROAD"
	@EXTRACT_LEFS="$(call power_extract_lefs,$(1))" EXTRACT_DEF=$(POWER_BUILD_$(1))/6_final.def EXTRACT_SPEF=$$@ \
	  PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_init -no_splash -exit -threads $(POWER_THREADS) \
	  power/extraction.tcl > $$(@:.spef=.log) 2>&1 || { tail -20 $$(@:.spef=.log); exit 1; }
	@grep "^extraction:" $$(@:.spef=.log)

$(POWER_EXTRACTION_DIR)/$(1)/%.timing.tsv: $(POWER_EXTRACTION_DIR)/$(1)/%.spef power/extraction_timing.tcl \
		power/measures/vt_session.tcl
	@echo "Timing $(1) with the $$* extraction"
	@LEVEL=$(POWER_SETTINGS_$(1)) BUILD_DIR=$$(@D)/$$*_timing STAGE_INPUT=$(POWER_BUILD_$(1))/6_final.odb \
	  SPEF_FILE=$$< SDC_FILE=$(POWER_SDC_$(1)) PLATFORM_DIR=$(PLATFORM_DIR) \
	  TILE_VIEW_DIR=build/$(POWER_TILE_OF_$(1)) TIMING_OUT=$$@ \
	  $$(LAYOUT) power/extraction_timing.tcl > $$(@:.tsv=.log) 2>&1 || { tail -20 $$(@:.tsv=.log); exit 1; }
	@grep "^extraction timing:" $$(@:.tsv=.log)

$(POWER_EXTRACTION_DIR)/$(1)/%.timing.tsv: LAYOUT_THREADS = $(POWER_THREADS)

$(POWER_EXTRACTION_DIR)/$(1)/extraction.json: power/extraction.py \
		$(foreach timer,$(POWER_EXTRACTION_TIMERS),$(POWER_EXTRACTION_DIR)/$(1)/$(timer).timing.tsv)
	@python3 power/extraction.py --level $(1) --def-file $(POWER_BUILD_$(1))/6_final.def \
	  --database-spef $(POWER_BUILD_$(1))/6_final.spef \
	  --layout-spef $$(@D)/layout.spef --open-spef $$(@D)/open.spef \
	  --layout-timing $$(@D)/layout.timing.tsv --open-timing $$(@D)/open.timing.tsv \
	  --json $$@ --table $$(@D)/extraction.rst
endef

$(foreach level,$(POWER_STUDY_LEVELS),$(eval $(call POWER_EXTRACTION,$(level))))
