# Metal-only revision of the production array (release 1.4)

# Release 1.4 changes the routed qpa_array_13 in metal alone, from its spare
# cells. Its patches stand in eco/1.4/ rather than eco/, whose patches the
# 1.1 ECO applies to the 1.0 sources, and apply after those of eco/1.1-*,
# lp/ and prod/ to a copy of their own. The tile stays qpa_tile_13.
E14_DIR := build/qpa_14
E14_SOURCE := $(E14_DIR)/src
E14_PATCHES := $(PROD_PATCHES) $(sort $(wildcard eco/1.4/*.patch))
E14_COPIED := $(PROD_COPIED)
E14_LEVEL := qpa_array_14
E14_BUILD := build/$(E14_LEVEL)
E14_START := build/qpa_array_13

.PHONY: eco-14-sources
eco-14-sources: $(E14_SOURCE)/applied

# Apply the patches to a copy of the sources
$(E14_SOURCE)/applied: $(E14_DIR)/stamps/sources.hash
	@echo "Applying $(words $(E14_PATCHES)) patches to $(E14_SOURCE)"
	rm -rf $(E14_SOURCE) && mkdir -p $(E14_SOURCE)
	cp -r --parents $(E14_COPIED) $(E14_SOURCE)
	for patch in $(E14_PATCHES); do \
	  patch -d $(E14_SOURCE) -p1 --forward --quiet --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 $(E14_SOURCE)/tb/make_cases.py --check
	touch $@

$(E14_DIR)/stamps/sources.hash: FORCE
	@$(call STAMP,$(E14_PATCHES) $(sort $(shell find $(E14_COPIED) -type f -not -name '*.pyc')))

# The patched array, synthesized as the 1.3 array is
TOP_qpa_array_14 := qpa_array
TILE_OF_qpa_array_14 := qpa_tile_13
ARRAY_OF_qpa_array_14 := qpa_array_13
SDC_qpa_array_14 := $(SDC_qpa_array)
MACRO_LIBS_qpa_array_14 := $(MACRO_LIBS_qpa_array)
BLACKBOXES_qpa_array_14 := qpa_tile
RTL_qpa_array_14 := $(addprefix $(E14_SOURCE)/,$(RTL_qpa_array))
$(E14_BUILD)/stamps/1_synth.hash: $(E14_SOURCE)/applied

# The change in metal, from the spare cells of the routed 1.3 array
# The plan takes the patched netlist's changed cones, remaps them onto the
# spare groups' masters and picks the nearest free spares. The layout then
# rewires those spares in the routed database, trims the old wire of every
# pin that left a net, routes each new connection on M1 to M4 while every
# other wire is held, splices the new wire into its net and checks, extracts
# and times the result. No cell is added, removed, resized or moved.
E14_LIBS := $(subst build/qpa_tile/qpa_tile_slow.lib,build/qpa_tile_13/qpa_tile_slow.lib,$(ECO_LIBS))
E14_SPARE_MASTERS := INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R \
	AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R XOR2x2_ASAP7_75t_R
E14_TOP_LAYER := M4

# Routing rounds: a connection whose new wire breaks a rule beside its own
# net's old wire is routed again in the next round with its cuts kept clear
E14_ROUNDS := 1 2 3 4 5
# Registers from which the added cases of a register's next state may be
# formed: the read address, its valid and the control reset
E14_DELTA_LEAVES := 'u_control_regs[.]read_address.*' 'u_clock_reset[.]u_cfg_reset_sync[.].*'

# Address registers whose decodes the change reads, run through every value
# when the patched and routed nets are matched
E14_EXHAUSTIVE := 'u_control_regs[.]write_address\\\[([0-9]+)\\\].*' 'u_control_regs[.]read_address\\\[([0-9]+)\\\].*'

E14_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach tag,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) $(SRAM_LEFS) build/qpa_tile_13/qpa_tile.lef
E14_ENV = LEVEL=qpa_array_13 TOP=qpa_array BUILD_DIR=$(E14_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) \
	SDC_FILE=$(SDC_qpa_array) TILE_LEF=build/qpa_tile_13/qpa_tile.lef TILE_LIB=build/qpa_tile_13/qpa_tile_slow.lib
E14_ROUTER = $(E14_ENV) ROUTE_TASK_DEF={task} ROUTED_TASK_DEF={routed} ROUTE_NETS={nets} ECO_TOP_LAYER=$(E14_TOP_LAYER) \
	ECO_ROUTE_ITERATIONS=64 $(LAYOUT) flow/eco_14_route.tcl > {log} 2>&1

.PHONY: eco-14 eco-14-plan eco-14-equivalence eco-14-equivalence-faults
eco-14-plan: $(E14_BUILD)/eco_plan.json
eco-14: $(E14_BUILD)/6_final.odb $(E14_BUILD)/6_final.gds

# Plan the change from the patched netlist, before any layout
$(E14_BUILD)/eco_plan.json: $(E14_BUILD)/stamps/eco_plan.hash
	@echo "Planning the spare cells of qpa_array_14"
	@mkdir -p $(E14_BUILD)/logs
	python3 flow/eco_spares.py --routed $(E14_START)/6_final.v --def $(E14_START)/6_final.def \
	  --patched $(E14_BUILD)/1_synth.v --liberty $(E14_LIBS) --spares $(E14_START)/spares.txt \
	  --chains $(E14_START)/scan_chains.txt --tile-chains build/qpa_tile_13/scan_chains.txt \
	  --inserted 'scan_out*' --work $(E14_BUILD) \
	  --remap "$(REMAP_COMMAND)" --spare-masters $(E14_SPARE_MASTERS) --exhaustive $(E14_EXHAUSTIVE) \
	  --delta-leaves $(E14_DELTA_LEAVES) --parasitics $(E14_START)/6_final.spef --goals signoff/qpa_array_14.toml \
	  > $(E14_BUILD)/logs/eco_plan.log 2>&1 \
	  || { tail -20 $(E14_BUILD)/logs/eco_plan.log; exit 1; }
	@tail -2 $(E14_BUILD)/logs/eco_plan.log

$(E14_BUILD)/stamps/eco_plan.hash: FORCE $(E14_BUILD)/1_synth.v $(E14_START)/6_final.odb
	@$(call STAMP,flow/eco_spares.py flow/eco_patch.py flow/eco_slew.py flow/eco_14.mk tools/eco_remap.tcl tools/remap.mk $(E14_BUILD)/1_synth.v \
	  $(E14_START)/6_final.v $(E14_START)/6_final.def $(E14_START)/6_final.spef signoff/qpa_array_14.toml $(E14_START)/spares.txt $(E14_START)/scan_chains.txt \
	  build/qpa_tile_13/scan_chains.txt $(E14_LIBS),\
	  $(E14_SPARE_MASTERS))

# Rewire, route, splice, check and time
$(E14_BUILD)/6_final.odb: $(E14_BUILD)/stamps/6_final.hash
	@echo "Running the metal-only change of qpa_array_14"
	@mkdir -p $(E14_BUILD)/logs $(E14_BUILD)/reports
	$(E14_ENV) STAGE_INPUT=$(E14_START)/6_final.odb STAGE_OUTPUT=$(E14_BUILD)/eco_1_edit ECO_EDITS=$(E14_BUILD)/eco_edits.tcl \
	  $(LAYOUT) flow/eco_14_edit.tcl > $(E14_BUILD)/logs/eco_1_edit.log 2>&1 || { tail -20 $(E14_BUILD)/logs/eco_1_edit.log; exit 1; }
	python3 flow/eco_wires.py prepare --lef $(E14_LEFS) --start $(E14_START)/6_final.def --edited $(E14_BUILD)/eco_1_edit.def \
	  --plan $(E14_BUILD)/eco_plan.json --trimmed $(E14_BUILD)/eco_2_trimmed.def --scratch $(E14_BUILD)/eco_2_scratch.def \
	  --task $(E14_BUILD)/eco_route_task.json > $(E14_BUILD)/logs/eco_2_prepare.log 2>&1 \
	  || { tail -20 $(E14_BUILD)/logs/eco_2_prepare.log; exit 1; }
	rm -f $(E14_BUILD)/eco_avoid.txt
	for round in $(E14_ROUNDS); do \
	  rm -rf $(E14_BUILD)/eco_route && \
	  python3 flow/eco_wires.py route --lef $(E14_LEFS) --trimmed $(E14_BUILD)/eco_2_trimmed.def \
	    --task $(E14_BUILD)/eco_route_task.json --work $(E14_BUILD)/eco_route --output $(E14_BUILD)/eco_4_spliced.def \
	    --avoid $(E14_BUILD)/eco_avoid.txt --router "$(E14_ROUTER)" > $(E14_BUILD)/logs/eco_3_route_$$round.log 2>&1 \
	    || { tail -20 $(E14_BUILD)/logs/eco_3_route_$$round.log; exit 1; }; \
	  $(E14_ENV) ECO_DEF=$(E14_BUILD)/eco_4_spliced.def STAGE_OUTPUT=$(E14_BUILD)/eco_4_spliced \
	    $(LAYOUT) flow/eco_14_load.tcl > $(E14_BUILD)/logs/eco_4_load.log 2>&1 || { tail -20 $(E14_BUILD)/logs/eco_4_load.log; exit 1; }; \
	  test $$round = $(lastword $(E14_ROUNDS)) && break; \
	  STAGE_INPUT=$(E14_BUILD)/eco_4_spliced.odb CHECK_THREADS=$(LAYOUT_THREADS) \
	    DRC_REPORT=$(E14_BUILD)/reports/eco_round_$${round}_drc.rpt \
	    $(LAYOUT) flow/eco_14_check.tcl > $(E14_BUILD)/logs/eco_round_$${round}_check.log 2>&1 \
	    || { tail -20 $(E14_BUILD)/logs/eco_round_$${round}_check.log; exit 1; }; \
	  grep -q "violation type" $(E14_BUILD)/reports/eco_round_$${round}_drc.rpt || break; \
	  python3 flow/eco_wires.py violations --task $(E14_BUILD)/eco_route_task.json \
	    --report $(E14_BUILD)/reports/eco_round_$${round}_drc.rpt --output $(E14_BUILD)/eco_avoid.txt; \
	  python3 flow/eco_wires.py prepare --lef $(E14_LEFS) --start $(E14_START)/6_final.def --edited $(E14_BUILD)/eco_1_edit.def \
	    --plan $(E14_BUILD)/eco_plan.json --trimmed $(E14_BUILD)/eco_2_trimmed.def --scratch $(E14_BUILD)/eco_2_scratch.def \
	    --task $(E14_BUILD)/eco_route_task.json > $(E14_BUILD)/logs/eco_2_prepare.log 2>&1 \
	    || { tail -20 $(E14_BUILD)/logs/eco_2_prepare.log; exit 1; }; \
	done
	python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['nets_touched']))" \
	  $(E14_BUILD)/eco_plan.json > $(E14_BUILD)/eco_touched.txt
	$(E14_ENV) STAGE_INPUT=$(E14_BUILD)/eco_4_spliced.odb STAGE_OUTPUT=$(E14_BUILD)/6_final ECO_TOUCHED=$(E14_BUILD)/eco_touched.txt \
	  $(LAYOUT) flow/eco_14_final.tcl > $(E14_BUILD)/logs/6_final.log 2>&1 || { tail -30 $(E14_BUILD)/logs/6_final.log; exit 1; }
	python3 flow/eco_masks.py --start $(E14_START)/6_final.def --final $(E14_BUILD)/6_final.def --lef $(E14_LEFS) \
	  --report $(E14_BUILD)/reports/masks.txt
	@grep -h "^Rule violations\|worst slack\|^tns\|violations:" $(E14_BUILD)/logs/6_final.log || true

$(E14_BUILD)/6_final.odb: LAYOUT_THREADS := 8

$(E14_BUILD)/stamps/6_final.hash: FORCE $(E14_BUILD)/eco_plan.json $(E14_START)/6_final.odb
	@$(call STAMP,flow/eco_14_edit.tcl flow/eco_wires.py flow/eco_14_route.tcl flow/eco_14_load.tcl flow/eco_14_final.tcl flow/eco_14_check.tcl \
	  flow/eco_masks.py flow/open.tcl flow/stage_report.tcl flow/settings/common.tcl flow/settings/back_end.tcl \
	  $(E14_BUILD)/eco_plan.json $(E14_BUILD)/eco_edits.tcl $(E14_START)/6_final.odb $(E14_START)/6_final.def $(E14_LEFS) \
	  $(SDC_qpa_array),$(LAYOUT_EXE) $(E14_TOP_LAYER) $(E14_ROUNDS))

build/qpa_array_14/stamps/6_final_gds.hash: build/qpa_tile_13/6_final.gds build/qpa_tile_13/qpa_tile.lef

# Picture of the taken spares and the new wires in the west of the top region
.PHONY: eco-14-image
eco-14-image: $(E14_BUILD)/6_final.odb
	PLATFORM_DIR=$(PLATFORM_DIR) TILE_LEF=build/qpa_tile_13/qpa_tile.lef IMAGE_DEF=$(E14_BUILD)/6_final.def \
	  TAKEN=$(E14_BUILD)/spares_taken.txt IMAGE_AREA='0 35 75 175' IMAGE_FILE=doc/images/qpa_array_14_spares_taken.png \
	  QT_QPA_PLATFORM=offscreen openroad -gui flow/eco_14_image.tcl > $(E14_BUILD)/logs/spares_taken_image.log 2>&1 \
	  || { tail -20 $(E14_BUILD)/logs/spares_taken_image.log; exit 1; }
	@grep "^Highlighted" $(E14_BUILD)/logs/spares_taken_image.log

# Prove the edited netlist equal to the patched RTL
# The plan names the spare flop of each new register, so that the proof can
# pair them. The stage writes its DEF before the limit check, so
# E14_PROOF_AFTER= proves the layout of a stage that stopped on a limit.
E14_PROOF_AFTER ?= $(E14_BUILD)/6_final.odb
E14_PROOF_ARGS = qpa_array --platform $(PLATFORM_DIR) --tile-lef build/qpa_tile_13/qpa_tile.lef --rtl $(RTL_qpa_array_14) \
	--blackbox $(BLACKBOXES_qpa_array_14) --stages $(E14_BUILD)/synth_stages --threads $(PROOF_THREADS) --budget $(PROOF_BUDGET)

eco-14-equivalence: $(E14_PROOF_AFTER)
	python3 tests/equivalence/prove.py $(E14_PROOF_ARGS) --layout $(E14_BUILD)/6_final.def \
	  --plan $(E14_BUILD)/eco_plan.json --output build/equivalence/$(E14_LEVEL)

# The same proof on copies of the layout with the new registers' data inputs
# crossed and with one taken flop's clock left on its old leaf
eco-14-equivalence-faults: $(E14_PROOF_AFTER)
	python3 tests/equivalence/run_faults.py --def $(E14_BUILD)/6_final.def --plan $(E14_BUILD)/eco_plan.json \
	  --work build/tests/equivalence/$(E14_LEVEL) -- $(E14_PROOF_ARGS)
