# Bedstraw-QPA build

LEVEL ?= qpa_tile

include tools/tools.mk

export PYTHONDONTWRITEBYTECODE := 1

.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: all synth floorplan place image abstract check-floorplan test FORCE
FORCE:

# Sources of each level
COMMON_RTL := $(sort $(wildcard rtl/common/*.sv))
RTL_qpa_tile := $(COMMON_RTL) $(sort $(wildcard rtl/tile/*.sv))
RTL_qpa_array := $(COMMON_RTL) $(sort $(wildcard rtl/top/*.sv)) rtl/tile/qpa_tile.sv
SDC_qpa_tile := constraints/qpa_tile.sdc
SDC_qpa_array := constraints/qpa_array.sdc

# Memories and the hardened tile
SRAM_MASTERS := fakeram_256x128 fakeram_256x64
SRAM_LEFS := $(foreach sram,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(sram).lef)
SRAM_LIBS := $(foreach sram,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)
TILE_LEF := build/qpa_tile/qpa_tile.lef
TILE_LIB ?=
MACRO_LIBS_qpa_array := $(SRAM_LIBS) $(TILE_LIB)
BLACKBOXES_qpa_array := qpa_tile

# Threads of each level, so that both fit in 15 cores side by side
build/qpa_tile/%: LAYOUT_THREADS := 8
build/qpa_array/%: LAYOUT_THREADS := 7

# Level targets
all:
	$(MAKE) place LEVEL=qpa_tile
	$(MAKE) place LEVEL=qpa_array

synth: build/$(LEVEL)/1_synth.v
floorplan: build/$(LEVEL)/2_5_scan_swap.odb
place: build/$(LEVEL)/3_4_detail_place.odb image $(if $(filter qpa_tile,$(LEVEL)),abstract)
image: build/$(LEVEL)/3_place.png
abstract: $(TILE_LEF)

# Every test that CI runs
test:
	python3 tests/run_all.py

# Check the placed level against the floorplan and scan targets
check-floorplan: build/$(LEVEL)/3_4_detail_place.odb
	python3 flow/check_floorplan.py $(LEVEL) --def build/$(LEVEL)/3_4_detail_place.def \
	  --settings flow/settings/common.tcl flow/settings/$(LEVEL).tcl \
	  $(if $(filter qpa_array,$(LEVEL)),--tile-lef $(TILE_LEF))

# Content stamps
# A stage is redone when the hash of its inputs changes, not their dates.
# $(call STAMP,files,command line)
STAMP = mkdir -p $(@D) && { sha256sum $(1); echo '$(2)'; } > $@.new && \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis
build/%/1_synth.v: build/%/stamps/1_synth.hash
	@echo "Synthesizing $*"
	$(call SYNTHESIZE,$*,$(RTL_$*),$(SDC_$*),$(MACRO_LIBS_$*),$(BLACKBOXES_$*))

build/%/stamps/1_synth.hash: FORCE
	@$(call STAMP,$(RTL_$*) $(SDC_$*) $(MACRO_LIBS_$*) tools/synth.tcl tools/tools.mk)

# Layout stages
LAYOUT_INPUTS = flow/open.tcl flow/settings/common.tcl flow/settings/$*.tcl $(SDC_$*) \
	$(if $(filter qpa_array,$*),$(TILE_LEF))
LAYOUT_ENV = LEVEL=$* BUILD_DIR=build/$* PLATFORM_DIR=$(PLATFORM_DIR) \
	NETLIST=build/$*/1_synth.v SDC_FILE=$(SDC_$*) TILE_LEF=$(TILE_LEF) TILE_LIB=$(TILE_LIB)
SETTINGS = --settings flow/settings/common.tcl flow/settings/$*.tcl

# $(call LAYOUT_STAGE,stage,script,previous stage,extra inputs,command before the stage)
define LAYOUT_STAGE
build/%/$(1).odb: build/%/stamps/$(1).hash
	@echo "Running $(1) of $$*"
	@mkdir -p build/$$*/logs
	$(5)
	$$(LAYOUT_ENV) STAGE_INPUT=$(if $(filter netlist,$(3)),netlist,build/$$*/$(3).odb) \
	  STAGE_OUTPUT=build/$$*/$(1) $$(LAYOUT) flow/$(2).tcl > build/$$*/logs/$(1).log 2>&1 \
	  || { tail -30 build/$$*/logs/$(1).log; exit 1; }
	@grep -h "^Cells\|worst slack\|^tns\|utilization" build/$$*/logs/$(1).log || true

build/%/stamps/$(1).hash: FORCE $(if $(filter netlist,$(3)),build/%/1_synth.v,build/%/$(3).odb) $(4)
	@$$(call STAMP,$$(LAYOUT_INPUTS) flow/$(2).tcl $(subst %,$$*,$(4)) \
	  $(if $(filter netlist,$(3)),build/$$*/1_synth.v,build/$$*/$(3).odb),$$(LAYOUT_EXE))
endef

FLOORPLAN_NUMBERS = python3 flow/floorplan.py $* $(SETTINGS) --output build/$*/floorplan.tcl \
	$(if $(filter qpa_array,$*),--tile-lef $(TILE_LEF) --sram-lefs $(SRAM_LEFS) --netlist build/$*/1_synth.v)
PIN_PLAN = python3 flow/pins.py $* --def build/$*/2_1_floorplan.def $(SETTINGS) \
	--output build/$*/pins_place.tcl

$(eval $(call LAYOUT_STAGE,2_1_floorplan,floorplan,netlist,flow/floorplan.py flow/settings_file.py flow/place_macros.tcl,$$(FLOORPLAN_NUMBERS)))
$(eval $(call LAYOUT_STAGE,2_2_pins,pins,2_1_floorplan,flow/pins.py flow/def_file.py,$$(PIN_PLAN)))
$(eval $(call LAYOUT_STAGE,2_3_taps,taps,2_2_pins))
$(eval $(call LAYOUT_STAGE,2_4_power,power,2_3_taps))
$(eval $(call LAYOUT_STAGE,2_5_scan_swap,scan_swap,2_4_power))
$(eval $(call LAYOUT_STAGE,3_1_global_place,global_place,2_5_scan_swap))
$(eval $(call LAYOUT_STAGE,3_2_scan_stitch,scan_stitch,3_1_global_place,flow/scan_order.py))
$(eval $(call LAYOUT_STAGE,3_3_repair,repair,3_2_scan_stitch,flow/vt_share.tcl))
$(eval $(call LAYOUT_STAGE,3_4_detail_place,detail_place,3_3_repair,flow/vt_share.tcl))

# The top floorplan needs the tile abstract first
build/qpa_array/stamps/2_1_floorplan.hash: $(TILE_LEF)

# Placement picture
build/%/3_place.png: build/%/stamps/3_place_image.hash
	@echo "Drawing the placement of $*"
	LEVEL=$* PLATFORM_DIR=$(PLATFORM_DIR) TILE_LEF=$(TILE_LEF) IMAGE_DEF=build/$*/3_4_detail_place.def \
	  IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen openroad -exit flow/image.tcl \
	  > build/$*/logs/3_place_image.log 2>&1 || { tail -20 build/$*/logs/3_place_image.log; exit 1; }

build/%/stamps/3_place_image.hash: FORCE build/%/3_4_detail_place.odb
	@$(call STAMP,flow/image.tcl flow/settings/common.tcl build/$*/3_4_detail_place.def)

# Tile abstract from the placed tile
$(TILE_LEF): build/qpa_tile/stamps/abstract.hash
	@echo "Writing the tile abstract"
	$(LAYOUT_ENV) STAGE_INPUT=build/qpa_tile/3_4_detail_place.odb ABSTRACT_LEF=$@ \
	  $(LAYOUT) flow/abstract.tcl > build/qpa_tile/logs/abstract.log 2>&1 \
	  || { tail -20 build/qpa_tile/logs/abstract.log; exit 1; }

$(TILE_LEF): LAYOUT_ENV = LEVEL=qpa_tile BUILD_DIR=build/qpa_tile \
	PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(SDC_qpa_tile) TILE_LEF= TILE_LIB=

build/qpa_tile/stamps/abstract.hash: FORCE build/qpa_tile/3_4_detail_place.odb
	@$(call STAMP,flow/abstract.tcl flow/open.tcl flow/settings/common.tcl flow/settings/qpa_tile.tcl \
	  $(SDC_qpa_tile) build/qpa_tile/3_4_detail_place.odb,$(LAYOUT_EXE))

# Stage names as targets of the chosen level
STAGES := 2_1_floorplan 2_2_pins 2_3_taps 2_4_power 2_5_scan_swap \
	3_1_global_place 3_2_scan_stitch 3_3_repair 3_4_detail_place
.PHONY: $(STAGES)
$(STAGES): %: build/$(LEVEL)/%.odb
