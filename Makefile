# Bedstraw-QPA build

LEVEL ?= qpa_tile

include tools/tools.mk

export PYTHONDONTWRITEBYTECODE := 1

.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: all synth floorplan place image abstract cts route final gds views check-floorplan test FORCE
FORCE:

# Sources of each level
COMMON_RTL := $(sort $(wildcard rtl/common/*.sv))
RTL_qpa_tile := $(COMMON_RTL) $(sort $(wildcard rtl/tile/*.sv))
RTL_qpa_array := $(COMMON_RTL) $(sort $(wildcard rtl/top/*.sv)) rtl/tile/qpa_tile.sv
SDC_qpa_tile := constraints/qpa_tile.sdc
SDC_qpa_array := constraints/qpa_array.sdc

# Levels and their top modules
# qpa_tile and qpa_array build releases 1.0 and 1.1. qpa_tile_lp and
# qpa_array_lp build the low-power base of release 1.2 from the patched
# sources of flow/lp.mk, and qpa_tile_13 and qpa_array_13 the production
# base of release 1.3 from those of flow/prod.mk, with the same modules at
# the top. flow/speed.mk adds qpa_tile_20 and qpa_array_20, the speed
# grade of release 2.0. A level of a later base reads the settings of the
# level that it builds on (BASE_) first.
TILE_LEVELS := qpa_tile qpa_tile_lp qpa_tile_13
ARRAY_LEVELS := qpa_array qpa_array_lp qpa_array_13
TOP_qpa_tile := qpa_tile
TOP_qpa_tile_lp := qpa_tile
TOP_qpa_tile_13 := qpa_tile
TOP_qpa_array := qpa_array
TOP_qpa_array_lp := qpa_array
TOP_qpa_array_13 := qpa_array
BASE_qpa_tile_13 := qpa_tile_lp
BASE_qpa_array_13 := qpa_array_lp
TILE_OF_qpa_tile := qpa_tile
TILE_OF_qpa_tile_lp := qpa_tile_lp
TILE_OF_qpa_tile_13 := qpa_tile_13
TILE_OF_qpa_array := qpa_tile
TILE_OF_qpa_array_lp := qpa_tile_lp
TILE_OF_qpa_array_13 := qpa_tile_13
SDC_qpa_tile_lp := $(SDC_qpa_tile)
SDC_qpa_array_lp := $(SDC_qpa_array)
SDC_qpa_tile_13 := $(SDC_qpa_tile)
SDC_qpa_array_13 := $(SDC_qpa_array)
is_array = $(filter $(ARRAY_LEVELS),$(1))
ARRAY_OF_qpa_array := qpa_array
ARRAY_OF_qpa_array_eco := qpa_array
ARRAY_OF_qpa_array_lp := qpa_array_lp
ARRAY_OF_qpa_array_13 := qpa_array_13
tile_lef = build/$(TILE_OF_$(1))/qpa_tile.lef
tile_views = $(foreach corner,$(VIEW_CORNERS),build/$(TILE_OF_$(1))/qpa_tile_$(corner).lib)

# Memories and the hardened tile
SRAM_MASTERS := fakeram_256x128 fakeram_256x64
SRAM_LEFS := $(foreach sram,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(sram).lef)
SRAM_LIBS := $(foreach sram,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)
TILE_LEF := build/qpa_tile/qpa_tile.lef
TILE_LIB ?=
VIEW_CORNERS := slow typical fast
TILE_VIEWS := $(foreach corner,$(VIEW_CORNERS),build/qpa_tile/qpa_tile_$(corner).lib)
MACRO_LIBS_qpa_array := $(SRAM_LIBS) $(TILE_LIB)
MACRO_LIBS_qpa_array_lp := $(MACRO_LIBS_qpa_array)
MACRO_LIBS_qpa_array_13 := $(MACRO_LIBS_qpa_array)
BLACKBOXES_qpa_array := qpa_tile
BLACKBOXES_qpa_array_lp := qpa_tile
BLACKBOXES_qpa_array_13 := qpa_tile

# Threads of each level, so that both fit in 15 cores side by side
build/qpa_tile/%: LAYOUT_THREADS := 8
build/qpa_array/%: LAYOUT_THREADS := 7
build/qpa_tile_lp/%: LAYOUT_THREADS := 8
build/qpa_array_lp/%: LAYOUT_THREADS := 7
build/qpa_tile_13/%: LAYOUT_THREADS := 8
build/qpa_array_13/%: LAYOUT_THREADS := 7

# Level targets
all:
	$(MAKE) place LEVEL=qpa_tile
	$(MAKE) place LEVEL=qpa_array

synth: build/$(LEVEL)/1_synth.v
floorplan: build/$(LEVEL)/2_5_scan_swap.odb
place: build/$(LEVEL)/3_4_detail_place.odb image
image: build/$(LEVEL)/3_place.png
abstract: build/$(LEVEL)/qpa_tile.lef
cts: build/$(LEVEL)/4_1_cts.odb
route: build/$(LEVEL)/5_2_detail_route.odb
final: build/$(LEVEL)/6_final.odb
gds: build/$(LEVEL)/6_final.gds
views: build/$(LEVEL)/qpa_tile.lef $(foreach corner,$(VIEW_CORNERS),build/$(LEVEL)/qpa_tile_$(corner).lib)

# Every test that CI runs
test:
	python3 tests/run_all.py

# Sign-off of release 2.0 from a clean checkout, then the project's own checks
# Release 2.0 is a new base of both levels, qpa_tile_20 and qpa_array_20,
# built from the 2.0 RTL. The tile is built and signed off while the array
# is built, and both routed netlists are proved equal to the RTL before the
# array is signed off, checked and its views written. Releases 1.0 to 1.4
# are rebuilt and compared with the checksums of their hand-offs.
# SIGNOFF_OPTIONS=--release applies the release bars. The mutant proofs and
# the damaged-view check depend only on the RTL and the hand-off scripts, so
# they run here and not in CI.
#
# Releases 1.0, 1.1 and 1.2 are rebuilt in the background from the start,
# as in the 1.3 and 1.4 runs, at the price of more threads than cores while
# they are placed and routed beside the 2.0 levels and releases 1.3 and
# 1.4. Release 1.4 shares the build folders of qpa_tile_13 and qpa_array_13
# with release 1.3, so the two are rebuilt one after the other in the main
# sequence, after the proofs, never beside another make call on those
# folders. The array's sign-off on SIGNOFF_ARRAY_JOBS cores waits for every
# rebuilt release and for the tile's verdict. The proofs of releases 1.0
# and 1.2 take two cores throughout, and those of 1.3 and 1.4 two more
# beside the array's sign-off.
SIGNOFF_OPTIONS ?=
SIGNOFF_TILE_JOBS ?= 6
SIGNOFF_ARRAY_JOBS ?= 10
.PHONY: signoff check-releases check-release-1.0 check-release-1.1 check-release-1.2
.PHONY: prove-mutants prove-mutants-1.2 prove-mutants-1.3 prove-mutants-1.4 prove-mutants-2.0
signoff:
	@mkdir -p build/logs
	$(MAKE) lp-sources prod-sources eco-14-sources speed-sources
	@{ python3 tests/mutants/prove.py; first=$$?; \
	  python3 tests/mutants/prove.py --release 1.2 && exit $$first; } \
	  > build/logs/prove_mutants.log 2>&1 & frozen=$$!; \
	{ $(MAKE) check-release-1.0 && $(MAKE) check-release-1.1 && $(MAKE) check-release-1.2; } \
	  > build/logs/check_releases.log 2>&1 & releases=$$!; \
	$(MAKE) final gds views LEVEL=qpa_tile_20 || { wait; exit 1; }; \
	status=0; \
	signoff run $(SIGNOFF_OPTIONS) -j $(SIGNOFF_TILE_JOBS) signoff/qpa_tile_20.toml \
	  > build/logs/signoff_qpa_tile_20.log 2>&1 & tile=$$!; \
	$(MAKE) final gds LEVEL=qpa_array_20 || status=1; \
	$(MAKE) equivalence LEVEL=qpa_tile_20 || status=1; \
	$(MAKE) equivalence LEVEL=qpa_array_20 || status=1; \
	{ $(MAKE) check-release-1.3 && $(MAKE) check-release-1.4; } > build/logs/check_releases_13.log 2>&1 \
	  || { tail -20 build/logs/check_releases_13.log; status=1; }; \
	echo "Waiting for the rebuilt releases 1.0, 1.1 and 1.2"; \
	wait $$releases || { tail -20 build/logs/check_releases.log; status=1; }; \
	echo "Waiting for the sign-off of qpa_tile_20"; \
	wait $$tile || status=1; \
	grep "^SIGNOFF" build/logs/signoff_qpa_tile_20.log; \
	{ python3 tests/mutants/prove.py --release 1.3; first=$$?; \
	  python3 tests/mutants/prove.py --release 1.4; second=$$?; \
	  python3 tests/mutants/prove.py --release 2.0 && exit $$((first || second)); } \
	  > build/logs/prove_mutants_14.log 2>&1 & current=$$!; \
	signoff run $(SIGNOFF_OPTIONS) -j $(SIGNOFF_ARRAY_JOBS) signoff/qpa_array_20.toml || status=1; \
	$(MAKE) checks RELEASE=2.0 || status=1; \
	$(MAKE) handoff RELEASE=2.0 || status=1; \
	$(MAKE) handoff-damage RELEASE=2.0 || status=1; \
	echo "Waiting for the mutant proofs"; \
	wait $$current || { tail -20 build/logs/prove_mutants_14.log; status=1; }; \
	wait $$frozen || { tail -20 build/logs/prove_mutants.log; status=1; }; \
	grep "passed, .* failed" build/logs/check_releases.log build/logs/check_releases_13.log \
	  build/logs/prove_mutants.log build/logs/prove_mutants_14.log; \
	exit $$status

# Rebuilt releases 1.0 to 1.4 against the checksums of their hand-offs
# make signoff runs these one by one in its own order (see above).
check-releases:
	$(MAKE) check-release-1.0
	$(MAKE) check-release-1.1
	$(MAKE) check-release-1.2
	$(MAKE) check-release-1.3
	$(MAKE) check-release-1.4

check-release-1.0:
	$(MAKE) handoff RELEASE=1.0
	python3 tests/handoff/compare_release.py runs/12-release-1.0.sha256 --build build/release-1.0

check-release-1.1:
	$(MAKE) handoff RELEASE=1.1
	python3 tests/handoff/compare_release.py runs/15-release-1.1.sha256 --build build/release-1.1

check-release-1.2:
	$(MAKE) handoff RELEASE=1.2
	python3 tests/handoff/compare_release.py runs/17-release-1.2.sha256 --build build/release-1.2

# Rebuilt release 1.3 against the checksums of its release run
.PHONY: check-release-1.3
check-release-1.3:
	$(MAKE) handoff RELEASE=1.3
	python3 tests/handoff/compare_release.py runs/18-release-1.3.sha256 --build build/release-1.3

# Rebuilt release 1.4 against the checksums of its release run
.PHONY: check-release-1.4
check-release-1.4:
	$(MAKE) handoff RELEASE=1.4
	python3 tests/handoff/compare_release.py runs/20-release-1.4.sha256 --build build/release-1.4

# Rebuilt release 2.0 against the checksums of its release run
# The checksums are written from the first release run that passes, and
# the target stops before any rebuild while they are missing.
.PHONY: check-release-2.0
check-release-2.0:
	@test -f runs/22-release-2.0.sha256 \
	  || { echo "no checksums of release 2.0: runs/22-release-2.0.sha256 is missing"; exit 1; }
	$(MAKE) handoff RELEASE=2.0
	python3 tests/handoff/compare_release.py runs/22-release-2.0.sha256 --build build/release-2.0

# Proofs that the mutants which survive the bench change no output
# The proofs of releases 1.2 to 2.0 read their patched copies. Each claim
# runs two solver processes.
PROOF_JOBS ?= 4
prove-mutants:
	python3 tests/mutants/prove.py -j $(PROOF_JOBS)

prove-mutants-1.2: lp-sources
	python3 tests/mutants/prove.py --release 1.2 -j $(PROOF_JOBS)

prove-mutants-1.3: prod-sources
	python3 tests/mutants/prove.py --release 1.3 -j $(PROOF_JOBS)

prove-mutants-1.4: eco-14-sources
	python3 tests/mutants/prove.py --release 1.4 -j $(PROOF_JOBS)

prove-mutants-2.0: speed-sources
	python3 tests/mutants/prove.py --release 2.0 -j $(PROOF_JOBS)

# Hand-off views of both levels
include flow/handoff.mk

# ECO of the array
include tools/eco.mk
include tools/remap.mk
include flow/eco.mk
include flow/power.mk
include flow/lp.mk
include flow/prod.mk
include flow/eco_14.mk
include flow/speed.mk
include tests/equivalence/stream_output.mk
include tests/cycles/cycles.mk

# Clock arrival of a routed level by kind of branch, at the slow and fast corners
.PHONY: clock-report
# It reads the database as it stands, so that a released level is not rebuilt.
clock-report:
	@test -f build/$(LEVEL)/6_final.odb || { echo "no routed database of $(LEVEL)"; exit 1; }
	@mkdir -p build/$(LEVEL)/reports
	@for corner in slow fast; do \
	  LEVEL=$(LEVEL) TOP=$(TOP_$(LEVEL)) BUILD_DIR=build/$(LEVEL) PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(SDC_$(LEVEL)) \
	    TILE_LEF=$(call tile_lef,$(LEVEL)) TILE_LIB=$(if $(call is_array,$(LEVEL)),build/$(TILE_OF_$(LEVEL))/qpa_tile_slow.lib) \
	    STAGE_INPUT=build/$(LEVEL)/6_final.odb SPEF_FILE=build/$(LEVEL)/6_final.spef CLOCK_CORNER=$$corner \
	    $(LAYOUT) flow/clock_branches.tcl > build/$(LEVEL)/logs/clock_branches_$$corner.log 2>&1 \
	    || { tail -20 build/$(LEVEL)/logs/clock_branches_$$corner.log; exit 1; }; \
	  sed -n '/^Clock arrival/,$$p' build/$(LEVEL)/logs/clock_branches_$$corner.log \
	    | tee build/$(LEVEL)/reports/clock_branches_$$corner.txt; \
	done

# Check the placed level against the floorplan and scan targets
check-floorplan: build/$(LEVEL)/3_4_detail_place.odb
	python3 flow/check_floorplan.py $(TOP_$(LEVEL)) --build-level $(LEVEL) --pending signoff/pending \
	  --def build/$(LEVEL)/3_4_detail_place.def \
	  --settings flow/settings/common.tcl $(call level_settings,$(LEVEL)) \
	  $(if $(call is_array,$(LEVEL)),--tile-lef $(call tile_lef,$(LEVEL)))

# Placement repair by net
# The repair and detailed placement run again on a copy of the level's
# scan-stitched placement, and every cell that they add or take out is
# logged with its net, cause and unit. SPARE_GROUPS puts that many stand-in
# spare groups on the copy first. repair-table sets the levels side by side.
SPARE_GROUPS ?= 0
REPAIR_LEVELS ?= qpa_tile qpa_tile_lp qpa_tile_13
repair_report_dir = build/$(1)/repair_report$(if $(filter-out 0,$(SPARE_GROUPS)),_spares)
.PHONY: repair-report repair-table
repair-report: build/$(LEVEL)/3_2_scan_stitch.odb
	@mkdir -p $(call repair_report_dir,$(LEVEL))
	cp build/$(LEVEL)/3_2_scan_stitch.odb $(call repair_report_dir,$(LEVEL))/
	LEVEL=$(LEVEL) TOP=$(TOP_$(LEVEL)) BUILD_DIR=build/$(LEVEL) PLATFORM_DIR=$(PLATFORM_DIR) \
	  NETLIST=build/$(LEVEL)/1_synth.v SDC_FILE=$(SDC_$(LEVEL)) TILE_LEF=$(call tile_lef,$(LEVEL)) TILE_LIB=$(TILE_LIB) \
	  STAGE_INPUT=$(call repair_report_dir,$(LEVEL))/3_2_scan_stitch.odb REPORT_DIR=$(call repair_report_dir,$(LEVEL)) \
	  SPARE_GROUPS=$(SPARE_GROUPS) $(LAYOUT) flow/repair_report.tcl > $(call repair_report_dir,$(LEVEL))/repair.log 2>&1 \
	  || { tail -30 $(call repair_report_dir,$(LEVEL))/repair.log; exit 1; }
	python3 flow/repair_summary.py $(LEVEL)=$(call repair_report_dir,$(LEVEL))

repair-table:
	python3 flow/repair_summary.py $(foreach level,$(REPAIR_LEVELS),$(level)=$(call repair_report_dir,$(level))) \
	  --output build/repair_report$(if $(filter-out 0,$(SPARE_GROUPS)),_spares).rst

# Spare cells against the plan that the spare stage wrote
# The check reads the routed DEF unless SPARE_DEF names another, and the
# fault run shows it failing on damaged copies of that DEF.
SPARE_DEF ?= build/$(LEVEL)/6_final.def
SPARE_CHECK_ARGS = --def $(SPARE_DEF) --plan build/$(LEVEL)/spares.txt --chains build/$(LEVEL)/scan_chains.txt \
	--settings flow/settings/common.tcl $(call level_settings,$(LEVEL))
.PHONY: check-spares check-spares-faults
check-spares:
	python3 tests/spares/check_spares.py $(SPARE_CHECK_ARGS) --list

check-spares-faults:
	python3 tests/spares/run_faults.py $(SPARE_CHECK_ARGS) --work build/tests/spares/$(LEVEL)

# Picture of the spare grid, drawn from the same DEF into doc/images
.PHONY: spares-image
spares-image:
	@mkdir -p build/$(LEVEL)/logs
	LEVEL=$(LEVEL) TOP=$(TOP_$(LEVEL)) PLATFORM_DIR=$(PLATFORM_DIR) TILE_LEF=$(call tile_lef,$(LEVEL)) \
	  LEVEL_SETTINGS='$(call level_settings,$(LEVEL))' IMAGE_DEF=$(SPARE_DEF) IMAGE_FILE=doc/images/$(LEVEL)_spares.png \
	  QT_QPA_PLATFORM=offscreen openroad -gui flow/spares_image.tcl > build/$(LEVEL)/logs/spares_image.log 2>&1 \
	  || { tail -20 build/$(LEVEL)/logs/spares_image.log; exit 1; }
	@grep "^Highlighted" build/$(LEVEL)/logs/spares_image.log

# Content stamps
# A stage is redone when the hash of its inputs changes, not their dates.
# Each make call writes its own temporary file, so that two calls that walk
# one stamp at once do not remove each other's.
# $(call STAMP,files,command line)
STAMP = mkdir -p $(@D) && { sha256sum $(1); echo '$(2)'; } > $@.new.$$$$ && \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

# Synthesis
build/%/1_synth.v: build/%/stamps/1_synth.hash
	@echo "Synthesizing $*"
	$(call SYNTHESIZE_INTO,$(TOP_$*),build/$*,$(RTL_$*),$(SDC_$*),$(MACRO_LIBS_$*),$(BLACKBOXES_$*))

build/%/stamps/1_synth.hash: FORCE
	@$(call STAMP,$(RTL_$*) $(SDC_$*) $(MACRO_LIBS_$*) tools/synth.tcl tools/tools.mk $(SYNTH_STAMP_$*))

# Layout stages
# A level reads the settings of its base first, and a level of the
# low-power base those of its release 1.0 level.
level_settings = $(if $(BASE_$(1)),$(call level_settings,$(BASE_$(1))),\
	$(if $(filter $(TOP_$(1)),$(1)),,flow/settings/$(TOP_$(1)).tcl)) flow/settings/$(1).tcl
level_back_end_settings = $(if $(BASE_$(1)),$(call level_back_end_settings,$(BASE_$(1))),\
	$(if $(filter $(TOP_$(1)),$(1)),,flow/settings/$(TOP_$(1))_back_end.tcl)) flow/settings/$(1)_back_end.tcl
LAYOUT_INPUTS = flow/open.tcl flow/settings/common.tcl $(call level_settings,$*) $(SDC_$*) \
	$(if $(call is_array,$*),$(call tile_lef,$*))
LAYOUT_ENV = LEVEL=$* TOP=$(TOP_$*) BUILD_DIR=build/$* PLATFORM_DIR=$(PLATFORM_DIR) \
	NETLIST=build/$*/1_synth.v SDC_FILE=$(SDC_$*) TILE_LEF=$(call tile_lef,$*) TILE_LIB=$(TILE_LIB)
SETTINGS = --settings flow/settings/common.tcl $(call level_settings,$*)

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

FLOORPLAN_NUMBERS = python3 flow/floorplan.py $(TOP_$*) $(SETTINGS) --output build/$*/floorplan.tcl \
	$(if $(call is_array,$*),--tile-lef $(call tile_lef,$*) --sram-lefs $(SRAM_LEFS) --netlist build/$*/1_synth.v)
PIN_PLAN = python3 flow/pins.py $(TOP_$*) --def build/$*/2_1_floorplan.def $(SETTINGS) \
	--output build/$*/pins_place.tcl

$(eval $(call LAYOUT_STAGE,2_1_floorplan,floorplan,netlist,flow/floorplan.py flow/settings_file.py flow/place_macros.tcl,$$(FLOORPLAN_NUMBERS)))
$(eval $(call LAYOUT_STAGE,2_2_pins,pins,2_1_floorplan,flow/pins.py flow/def_file.py,$$(PIN_PLAN)))
$(eval $(call LAYOUT_STAGE,2_3_taps,taps,2_2_pins))
$(eval $(call LAYOUT_STAGE,2_4_power,power,2_3_taps))
$(eval $(call LAYOUT_STAGE,2_5_scan_swap,scan_swap,2_4_power))
$(eval $(call LAYOUT_STAGE,3_1_global_place,global_place,2_5_scan_swap))
$(eval $(call LAYOUT_STAGE,3_2_scan_stitch,scan_stitch,3_1_global_place,flow/scan_order.py flow/spares.tcl))
$(eval $(call LAYOUT_STAGE,3_3_repair,repair,3_2_scan_stitch,flow/vt_share.tcl flow/port_buffers.tcl))
$(eval $(call LAYOUT_STAGE,3_4_detail_place,detail_place,3_3_repair,flow/vt_share.tcl))

# The top floorplan needs the tile abstract first
$(foreach level,$(ARRAY_LEVELS),$(eval build/$(level)/stamps/2_1_floorplan.hash: $(call tile_lef,$(level))))

# Placement picture
build/%/3_place.png: build/%/stamps/3_place_image.hash
	@echo "Drawing the placement of $*"
	LEVEL=$* TOP=$(TOP_$*) PLATFORM_DIR=$(PLATFORM_DIR) TILE_LEF=$(call tile_lef,$*) IMAGE_DEF=build/$*/3_4_detail_place.def \
	  IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen openroad -exit flow/image.tcl \
	  > build/$*/logs/3_place_image.log 2>&1 || { tail -20 build/$*/logs/3_place_image.log; exit 1; }

build/%/stamps/3_place_image.hash: FORCE build/%/3_4_detail_place.odb
	@$(call STAMP,flow/image.tcl flow/settings/common.tcl build/$*/3_4_detail_place.def)

# Routed picture
build/%/6_final.png: build/%/6_final.odb
	@echo "Drawing the routed $*"
	LEVEL=$* TOP=$(TOP_$*) PLATFORM_DIR=$(PLATFORM_DIR) TILE_LEF=$(call tile_lef,$*) IMAGE_DEF=build/$*/6_final.def \
	  IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen openroad -exit flow/image.tcl \
	  > build/$*/logs/6_final_image.log 2>&1 || { tail -20 build/$*/logs/6_final_image.log; exit 1; }

# Tile abstract from the routed tile
# $(call TILE_ABSTRACT,tile level)
define TILE_ABSTRACT
build/$(1)/qpa_tile.lef: build/$(1)/stamps/abstract.hash
	@echo "Writing the abstract of $(1)"
	LEVEL=$(1) TOP=qpa_tile BUILD_DIR=build/$(1) PLATFORM_DIR=$$(PLATFORM_DIR) SDC_FILE=$$(SDC_$(1)) TILE_LEF= TILE_LIB= \
	  STAGE_INPUT=build/$(1)/6_final.odb ABSTRACT_LEF=$$@ \
	  $$(LAYOUT) flow/abstract.tcl > build/$(1)/logs/abstract.log 2>&1 \
	  || { tail -20 build/$(1)/logs/abstract.log; exit 1; }

build/$(1)/stamps/abstract.hash: FORCE build/$(1)/6_final.odb
	@$$(call STAMP,flow/abstract.tcl flow/open.tcl flow/settings/common.tcl $$(call level_settings,$(1)) \
	  $$(SDC_$(1)) build/$(1)/6_final.odb,$$(LAYOUT_EXE))
endef
$(foreach level,$(TILE_LEVELS),$(eval $(call TILE_ABSTRACT,$(level))))

# Clock tree, routing and the final database
# The top times its tiles by their slow and fast views from here on.
BACK_END_INPUTS = flow/settings/back_end.tcl $(call level_back_end_settings,$*) flow/settings/raise_exclusions.tcl \
	flow/stage_report.tcl flow/port_hold.tcl flow/raise_threshold.tcl flow/downsize_flops.tcl flow/hold_ends.tcl flow/early_branches.tcl tools/cts_options.tcl tools/hold_options.tcl \
	flow/vt_share.tcl $(if $(call is_array,$*),$(call tile_views,$*))
BACK_END_ENV = $(LAYOUT_ENV) $(if $(call is_array,$*),TILE_LIB=build/$(TILE_OF_$*)/qpa_tile_slow.lib)

# $(call BACK_END_STAGE,stage,script,previous stage)
define BACK_END_STAGE
build/%/$(1).odb: build/%/stamps/$(1).hash
	@echo "Running $(1) of $$*"
	@mkdir -p build/$$*/logs build/$$*/reports
	$$(BACK_END_ENV) STAGE_INPUT=build/$$*/$(3).odb STAGE_OUTPUT=build/$$*/$(1) \
	  $$(LAYOUT) flow/$(2).tcl > build/$$*/logs/$(1).log 2>&1 \
	  || { tail -30 build/$$*/logs/$(1).log; exit 1; }
	@grep -h "^Cells\|^Cell area\|worst slack\|^tns\|violations:\|^Raise: raised\|^Flops by drive" build/$$*/logs/$(1).log || true

build/%/stamps/$(1).hash: FORCE build/%/$(3).odb
	@$$(call STAMP,$$(LAYOUT_INPUTS) $$(BACK_END_INPUTS) flow/$(2).tcl build/$$*/$(3).odb,$$(LAYOUT_EXE))
endef

$(eval $(call BACK_END_STAGE,4_1_cts,cts,3_4_detail_place))
$(eval $(call BACK_END_STAGE,5_1_global_route,global_route,4_1_cts))
$(eval $(call BACK_END_STAGE,5_2_detail_route,detail_route,5_1_global_route))
$(eval $(call BACK_END_STAGE,6_final,final,5_2_detail_route))

# The top's back end needs the tile's timing views
$(foreach level,$(ARRAY_LEVELS),$(foreach stage,4_1_cts 5_1_global_route 5_2_detail_route 6_final,\
	$(eval build/$(level)/stamps/$(stage).hash: $(call tile_views,$(level)))))

# GDS from the final DEF and the cells' layouts
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach tag,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
	$(if $(filter qpa_array%,$*),$(SRAM_LEFS) $(call tile_lef,$(ARRAY_OF_$*)))
GDS_CELLS = $(foreach tag,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds) \
	$(if $(filter qpa_array%,$*),build/$(TILE_OF_$(ARRAY_OF_$*))/6_final.gds)

build/%/6_final.gds: build/%/stamps/6_final_gds.hash
	@echo "Merging the GDS of $*"
	klayout -zz -r flow/merge_gds.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd def_file=build/$*/6_final.def -rd lefs='$(GDS_LEFS)' -rd cells='$(GDS_CELLS)' \
	  -rd allow_empty='fakeram_.*' -rd output=$@ > build/$*/logs/6_final_gds.log 2>&1 \
	  || { tail -20 build/$*/logs/6_final_gds.log; exit 1; }

build/%/stamps/6_final_gds.hash: FORCE build/%/6_final.odb
	@$(call STAMP,flow/merge_gds.py build/$*/6_final.def $(GDS_LEFS) $(GDS_CELLS))

$(foreach level,$(ARRAY_LEVELS),\
	$(eval build/$(level)/stamps/6_final_gds.hash: build/$(TILE_OF_$(level))/6_final.gds $(call tile_lef,$(level))))

# Tile timing views, one session a corner, from the SDC without port drivers
# $(call TILE_VIEWS_OF,tile level)
define TILE_VIEWS_OF
build/$(1)/qpa_tile_%.lib: build/$(1)/stamps/view_%.hash
	@echo "Writing the $$* view of $(1)"
	LEVEL=$(1) TOP=qpa_tile BUILD_DIR=build/$(1) PLATFORM_DIR=$$(PLATFORM_DIR) SDC_FILE=$$(SDC_$(1)) \
	  SDC_FOR_VIEWS=1 TILE_LEF= TILE_LIB= STAGE_INPUT=build/$(1)/6_final.odb \
	  VIEW_CORNER=$$* VIEW_FILE=$$@ $$(LAYOUT) flow/views.tcl > build/$(1)/logs/view_$$*.log 2>&1 \
	  || { tail -20 build/$(1)/logs/view_$$*.log; exit 1; }

build/$(1)/stamps/view_%.hash: FORCE build/$(1)/6_final.odb
	@$$(call STAMP,flow/views.tcl flow/open.tcl flow/settings/common.tcl $$(call level_settings,$(1)) \
	  $$(SDC_$(1)) build/$(1)/6_final.odb,$$(LAYOUT_EXE))

build/$(1)/qpa_tile_%.lib: LAYOUT_THREADS := 4
endef
$(foreach level,$(TILE_LEVELS),$(eval $(call TILE_VIEWS_OF,$(level))))

# Stage names as targets of the chosen level
STAGES := 2_1_floorplan 2_2_pins 2_3_taps 2_4_power 2_5_scan_swap \
	3_1_global_place 3_2_scan_stitch 3_3_repair 3_4_detail_place \
	4_1_cts 5_1_global_route 5_2_detail_route 6_final
.PHONY: $(STAGES)
$(STAGES): %: build/$(LEVEL)/%.odb

# Project checks
# Targets that sign-off does not measure, on what the flow has built so far.
# Both levels are those of RELEASE, read through the links of its release
# folder (see flow/handoff.mk), and the reset check simulates the RTL of that
# release.
.PHONY: checks check-scan check-reset check-targets check-timing
CHECK_ENV = BENCH_SIMULATOR='$(CHECK_SIMULATOR)' CHECK_TIMER='$(CHECK_TIMER)' PLATFORM_DIR=$(PLATFORM_DIR)
CHECK_BUILD = $(RELEASE_BUILD)
CHECK_ARRAY = $(CHECK_BUILD)/qpa_array
CHECK_OPTIONS = --build $(CHECK_BUILD)

# Patched sources of the releases after 1.0
# The low-power patches also change tile modules below qpa_tile, so every
# file of both levels is taken from the copy.
CHECK_SOURCE_1.1 = $(ECO_SOURCE)
CHECK_SOURCE_1.2 = $(LP_SOURCE)
CHECK_SOURCE_1.3 = $(PROD_SOURCE)
CHECK_SOURCE_1.4 = $(E14_SOURCE)
CHECK_SOURCE_2.0 = $(S20_SOURCE)
CHECK_SOURCES_1.1 = eco-sources
CHECK_SOURCES_1.2 = lp-sources
CHECK_SOURCES_1.3 = prod-sources
CHECK_SOURCES_1.4 = eco-14-sources
CHECK_SOURCES_2.0 = speed-sources
check_rtl = $(if $(CHECK_SOURCE_$(1)),\
	$(foreach file,$(sort $(RTL_qpa_tile) $(RTL_qpa_array)),--replace $(file)=$(CHECK_SOURCE_$(1))/$(file)))
CHECK_RTL = $(call check_rtl,$(RELEASE))

# Scan chain record of the top
# The 1.1 ECO keeps the scan chains of the database that it started from.
# The 1.4 ECO appends the spare flops that it takes to the tails of some
# chains, so it has a record of its own, and each chain of the top is also
# compared with the record and spare plan of the 1.3 array.
CHECK_SCAN_RECORD = $(or $(CHECK_SCAN_RECORD_$(RELEASE)),build/$(ARRAY_OF_$(RELEASE_ARRAY_$(RELEASE)))/scan_chains.txt)
CHECK_SCAN_RECORD_1.4 = build/qpa_array_14/scan_chains.txt
CHECK_SCAN_BASE_1.4 = --base build/qpa_array_13

# The reset check expects SLVERR on unlisted addresses from release 1.4 on
CHECK_RESET_OPTIONS_1.4 = --error-responses
CHECK_RESET_OPTIONS_2.0 = --error-responses

# Top netlist that the reset check also simulates, with the tiles as RTL
# In release 1.4 the response codes come from spare cells rewired in
# metal, so the routed netlist is run beside the RTL. Release 2.0
# synthesizes them from its RTL, to which the equivalence proof ties the
# routed netlist, so its reset check runs on the RTL alone.
CHECK_RESET_NETLIST_1.4 = $(CHECK_ARRAY)/6_final.v

# Design whose testbench the bench input check runs
CHECK_DESIGN_1.3 = designs/qpa_array_13.json
CHECK_DESIGN_1.4 = designs/qpa_array_14.json
CHECK_DESIGN_2.0 = designs/qpa_array_20.json

# Constraints and core_clk period that flat timing reads
# The array's constraints are those of its hand-off views. The period is
# checked where a release's constraints are files of its own.
CHECK_SDC = $(HANDOFF_SDC_qpa_array)
CHECK_PERIOD_2.0 = 769

# Releases whose placed levels make checks compares with the floorplan targets
# CI runs check-floorplan on the 1.3 levels, and a metal-only ECO has no
# placement of its own.
CHECK_PLACEMENT_RELEASES := 2.0

checks: check-reset check-scan check-targets check-timing $(if $(filter 1.2 1.3 1.4 2.0,$(RELEASE)),check-gating) \
	$(if $(filter 1.3 1.4 2.0,$(RELEASE)),check-bench) $(if $(filter $(CHECK_PLACEMENT_RELEASES),$(RELEASE)),check-placement)

# Clock gate enables, SRAM clocks and a reset with the gates closed, on the RTL of release 1.2 or later
.PHONY: check-gating
check-gating: $(CHECK_SOURCES_$(RELEASE))
	@status=0; \
	$(CHECK_ENV) python3 tests/gating/run_gating_reset.py --release $(RELEASE) || status=1; \
	$(CHECK_ENV) python3 tests/gating/run_gate_check.py --release $(RELEASE) || status=1; \
	exit $$status

# Testbench of release 1.3 or later on a missing case file, an unreadable one and a run with no transfer
.PHONY: check-bench
check-bench: $(CHECK_SOURCES_$(RELEASE))
	@test -n "$(CHECK_DESIGN_$(RELEASE))" || { echo "no testbench input check for release $(RELEASE)"; exit 1; }
	$(CHECK_ENV) python3 tests/bench/run_bench_inputs.py --design $(CHECK_DESIGN_$(RELEASE)) \
	  --work build/checks/bench_inputs_$(RELEASE)

check-scan check-targets check-timing check-placement: | $(RELEASE_LINKS)

check-scan:
	@status=0; \
	$(CHECK_ENV) python3 tests/scan/scan_shift.py tile $(CHECK_OPTIONS) || status=1; \
	for case in top array; do \
	  $(CHECK_ENV) python3 tests/scan/scan_shift.py $$case $(CHECK_OPTIONS) --netlist $(CHECK_ARRAY)/6_final.v \
	    --top-record $(CHECK_SCAN_RECORD) $(CHECK_SCAN_BASE_$(RELEASE)) || status=1; \
	done; exit $$status

check-reset: $(CHECK_SOURCES_$(RELEASE)) $(if $(CHECK_RESET_NETLIST_$(RELEASE)),| $(RELEASE_LINKS))
	@status=0; \
	$(CHECK_ENV) python3 tests/reset/run_reset.py $(CHECK_RTL) $(CHECK_RESET_OPTIONS_$(RELEASE)) || status=1; \
	$(if $(CHECK_RESET_NETLIST_$(RELEASE)),$(CHECK_ENV) python3 tests/reset/run_reset.py $(CHECK_RTL) \
	  $(CHECK_RESET_OPTIONS_$(RELEASE)) --netlist $(CHECK_RESET_NETLIST_$(RELEASE)) \
	  --work build/checks/reset_netlist_$(RELEASE) || status=1;) \
	exit $$status

# Synthesized R1 variant of the 1.4 top, which the netlist run must reject
# The patch is applied to a copy of the 1.4 RTL, and the top is synthesized
# as qpa_array_14 is, into a folder of its own.
RESET_VARIANT_PATCH ?= tests/cases/error_response_idle/qpa_control_regs.patch
RESET_VARIANT = build/checks/reset_variant/$(basename $(notdir $(RESET_VARIANT_PATCH)))
RESET_VARIANT_RTL = $(addprefix $(RESET_VARIANT)/src/,$(RTL_qpa_array))
.PHONY: check-reset-variant
check-reset-variant: $(RESET_VARIANT)/1_synth.v
	$(CHECK_ENV) python3 tests/reset/run_reset.py $(call check_rtl,1.4) $(CHECK_RESET_OPTIONS_1.4) \
	  --netlist $< --work $(RESET_VARIANT)/run --reject "R1 variant"

$(RESET_VARIANT)/1_synth.v: $(RESET_VARIANT_PATCH) $(E14_SOURCE)/applied tools/synth.tcl tools/tools.mk tools/eco.mk
	@echo "Synthesizing qpa_array_14 with $(RESET_VARIANT_PATCH) applied"
	rm -rf $(RESET_VARIANT) && mkdir -p $(RESET_VARIANT)/src
	cp -r $(E14_SOURCE)/rtl $(RESET_VARIANT)/src
	patch -d $(RESET_VARIANT)/src -p1 --forward --quiet --no-backup-if-mismatch < $(RESET_VARIANT_PATCH)
	$(call SYNTHESIZE_INTO,qpa_array,$(RESET_VARIANT),$(RESET_VARIANT_RTL),$(SDC_qpa_array_14),$(MACRO_LIBS_qpa_array_14),qpa_tile) \
	  || { tail -20 $(RESET_VARIANT)/logs/1_synth.log; exit 1; }

$(RESET_VARIANT)/1_synth.v: SYNTH_THREADS := $(CHECK_THREADS)

check-targets:
	@status=0; \
	$(CHECK_ENV) python3 tests/targets/check_targets.py qpa_tile $(CHECK_OPTIONS) || status=1; \
	$(CHECK_ENV) python3 tests/targets/check_targets.py qpa_array $(CHECK_OPTIONS) --def $(CHECK_ARRAY)/6_final.def \
	  --report $(CHECK_ARRAY)/reports/pin_alignment.txt || status=1; \
	exit $$status

check-timing:
	$(CHECK_ENV) python3 tests/timing/flat_timing.py $(CHECK_OPTIONS) --top-db $(CHECK_ARRAY)/6_final.odb \
	  --sdc $(CHECK_SDC) $(if $(CHECK_PERIOD_$(RELEASE)),--period $(CHECK_PERIOD_$(RELEASE)))

# Utilization, pins, taps, scan and SLVT of both placed levels
# The placed DEFs are read through the release folder as they stand, so
# that no layout stage runs again.
.PHONY: check-placement
check-placement:
	@status=0; \
	python3 flow/check_floorplan.py qpa_tile --build-level $(RELEASE_TILE_$(RELEASE)) --pending signoff/pending \
	  --def $(CHECK_BUILD)/qpa_tile/3_4_detail_place.def \
	  --settings flow/settings/common.tcl $(call level_settings,$(RELEASE_TILE_$(RELEASE))) || status=1; \
	python3 flow/check_floorplan.py qpa_array --build-level $(RELEASE_ARRAY_$(RELEASE)) --pending signoff/pending \
	  --def $(CHECK_ARRAY)/3_4_detail_place.def --tile-lef $(CHECK_BUILD)/qpa_tile/qpa_tile.lef \
	  --settings flow/settings/common.tcl $(call level_settings,$(RELEASE_ARRAY_$(RELEASE))) || status=1; \
	exit $$status

# Equivalence of the last layout with the RTL
# The routed DEF is proved unless it is older than the placed one.
PROOF_BUDGET ?= 1500

.PHONY: equivalence
equivalence:
	python3 tests/equivalence/prove.py $(TOP_$(LEVEL)) --build-level $(LEVEL) --platform $(PLATFORM_DIR) \
	  --tile-lef $(call tile_lef,$(LEVEL)) \
	  --rtl $(RTL_$(LEVEL)) $(if $(BLACKBOXES_$(LEVEL)),--blackbox $(BLACKBOXES_$(LEVEL))) \
	  --threads $(PROOF_THREADS) --budget $(PROOF_BUDGET)
