# Tool commands

# Threads
SYNTH_THREADS ?= 8
LAYOUT_THREADS ?= 8
SIM_THREADS ?= 4
PROOF_THREADS ?= 8

# Slow-corner cells for synthesis
# LVT comes first so that flops are LVT; RVT serves paths with time to spare.
# SLVT is left to timing repair, which must keep it under a quarter of the cells.
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SYNTH_VTS ?= LVT RVT
SYNTH_LIBS ?= $(foreach vt,$(SYNTH_VTS),\
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
SYNTH_LEFS ?= $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
SYNTH_WIRE_RC ?= $(PLATFORM_DIR)/setRC.tcl

# Cells that the platform bars
SYNTH_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*

# Synthesis effort and the extra late derate that leaves room for layout
SYNTH_EFFORT ?= medium
SYNTH_LATE_DERATE ?= 1.10

# Layout: the router's Tcl shell, as OPENROAD_EXE for the stock flow or with a script behind it
LAYOUT_EXE ?= laypnr
LAYOUT = $(LAYOUT_EXE) -no_init -no_splash -exit -threads $(LAYOUT_THREADS)

# Simulation: compile and run in one step, or build a Verilator-style model
SIMULATE = poppy sim --threads $(SIM_THREADS)
VERILATE = poppy verilate

# Project checks
# The scan, reset and flat timing scripts run these at four threads. A script
# fills in {top} and {files}, or adds the path of its Tcl script.
CHECK_THREADS ?= 4
CHECK_SIMULATOR = $(SIMULATE) -nospecify --top {top} -f {files}
CHECK_TIMER = $(LAYOUT_EXE) -no_init -no_splash -exit -threads $(CHECK_THREADS)
