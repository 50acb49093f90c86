# ECO of the array on its routed release 1.0 database

# Each release after 1.0 adds patches to eco/, which apply in name order to a
# copy of the sources. The ECO then always starts from the 1.0 database.
ECO_RELEASE := 1.1
ECO_PREFIX := eco_$(subst .,_,$(ECO_RELEASE))_
ECO_DIR := build/qpa_array_eco
ECO_SOURCE := $(ECO_DIR)/src
ECO_START := build/qpa_array
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb model tests/cases tests/model doc/seed_table.rst
RTL_qpa_array_eco := $(addprefix $(ECO_SOURCE)/,$(RTL_qpa_array))

# Every Vt of the slow cells, the SRAMs and the tile, for the cell functions
ECO_LIBS := $(foreach vt,LVT RVT SLVT,\
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
	$(SRAM_LIBS) build/qpa_tile/qpa_tile_slow.lib

.PHONY: eco-sources eco eco-equivalence
eco-sources: $(ECO_SOURCE)/applied
eco: $(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.gds

# Apply the patches to a copy of the sources
$(ECO_SOURCE)/applied: $(ECO_DIR)/stamps/sources.hash
	@echo "Applying $(words $(ECO_PATCHES)) ECO patches to $(ECO_SOURCE)"
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp -r --parents $(ECO_COPIED) $(ECO_SOURCE)
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SOURCE) -p1 --forward --quiet --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 $(ECO_SOURCE)/tb/make_cases.py --check
	touch $@

$(ECO_DIR)/stamps/sources.hash: FORCE
	@$(call STAMP,$(ECO_PATCHES) $(sort $(shell find $(ECO_COPIED) -type f -not -name '*.pyc')))

# Synthesize the patched top
$(ECO_DIR)/1_synth.v: $(ECO_DIR)/stamps/1_synth.hash
	@echo "Synthesizing the patched qpa_array"
	$(call SYNTHESIZE_INTO,qpa_array,$(ECO_DIR),$(RTL_qpa_array_eco),$(SDC_qpa_array),$(MACRO_LIBS_qpa_array),$(BLACKBOXES_qpa_array))

$(ECO_DIR)/stamps/1_synth.hash: FORCE $(ECO_SOURCE)/applied
	@$(call STAMP,$(RTL_qpa_array_eco) $(SDC_qpa_array) $(MACRO_LIBS_qpa_array) tools/synth.tcl tools/eco.mk)

# List the edits against the routed start
$(ECO_DIR)/eco_edits.tcl: $(ECO_DIR)/stamps/eco_edits.hash
	@echo "Comparing the patched netlist with the routed start"
	python3 flow/eco_patch.py --routed $(ECO_START)/6_final.v --patched $(ECO_DIR)/1_synth.v \
	  --liberty $(ECO_LIBS) --prefix $(ECO_PREFIX) --inserted 'scan_out*' \
	  --tcl $@ --summary $(ECO_DIR)/eco_summary.json > $(ECO_DIR)/logs/eco_edits.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/eco_edits.log; exit 1; }
	@tail -2 $(ECO_DIR)/logs/eco_edits.log

$(ECO_DIR)/stamps/eco_edits.hash: FORCE $(ECO_DIR)/1_synth.v $(ECO_START)/6_final.odb
	@$(call STAMP,flow/eco_patch.py $(ECO_DIR)/1_synth.v $(ECO_START)/6_final.v $(ECO_LIBS),$(ECO_PREFIX))

# Edit the routed start
$(ECO_DIR)/6_final.odb: $(ECO_DIR)/stamps/6_final.hash
	@echo "Running the ECO of qpa_array"
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	LEVEL=qpa_array BUILD_DIR=$(ECO_DIR) PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(SDC_qpa_array) \
	  TILE_LEF=$(TILE_LEF) TILE_LIB=build/qpa_tile/qpa_tile_slow.lib \
	  STAGE_INPUT=$(ECO_START)/6_final.odb START_SPEF=$(ECO_START)/6_final.spef \
	  ECO_EDITS=$(ECO_DIR)/eco_edits.tcl STAGE_OUTPUT=$(ECO_DIR)/6_final \
	  $(LAYOUT) flow/eco.tcl > $(ECO_DIR)/logs/6_final.log 2>&1 \
	  || { tail -30 $(ECO_DIR)/logs/6_final.log; exit 1; }
	@grep -h "^Added\|^Cell area\|worst slack\|^tns\|violations:" $(ECO_DIR)/logs/6_final.log || true

$(ECO_DIR)/6_final.odb: LAYOUT_THREADS := 8

$(ECO_DIR)/stamps/6_final.hash: FORCE $(ECO_DIR)/eco_edits.tcl $(ECO_START)/6_final.odb $(TILE_VIEWS)
	@$(call STAMP,flow/eco.tcl flow/open.tcl flow/settings/common.tcl flow/settings/qpa_array.tcl \
	  flow/settings/back_end.tcl flow/settings/qpa_array_back_end.tcl \
	  flow/stage_report.tcl flow/vt_share.tcl tools/hold_options.tcl $(SDC_qpa_array) $(TILE_LEF) $(TILE_VIEWS) \
	  $(ECO_DIR)/eco_edits.tcl $(ECO_START)/6_final.odb $(ECO_START)/6_final.spef,$(LAYOUT_EXE))

build/qpa_array_eco/stamps/6_final_gds.hash: build/qpa_tile/6_final.gds $(TILE_LEF)

# Prove the edited netlist equal to the patched RTL
eco-equivalence: $(ECO_DIR)/6_final.odb
	python3 tests/equivalence/prove.py qpa_array --layout $(ECO_DIR)/6_final.def \
	  --platform $(PLATFORM_DIR) --tile-lef $(TILE_LEF) --rtl $(RTL_qpa_array_eco) \
	  --blackbox $(BLACKBOXES_qpa_array) --stages $(ECO_DIR)/synth_stages --output build/equivalence/qpa_array_eco \
	  --threads $(PROOF_THREADS) --budget $(PROOF_BUDGET)

# Draw the edited array
$(ECO_DIR)/6_final.png: $(ECO_DIR)/6_final.odb
	@echo "Drawing the edited qpa_array"
	LEVEL=qpa_array PLATFORM_DIR=$(PLATFORM_DIR) TILE_LEF=$(TILE_LEF) IMAGE_DEF=$(ECO_DIR)/6_final.def \
	  IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen openroad -exit flow/image.tcl \
	  > $(ECO_DIR)/logs/6_final_image.log 2>&1 || { tail -20 $(ECO_DIR)/logs/6_final_image.log; exit 1; }
