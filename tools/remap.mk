# Tool commands of the metal-only change

# Remap the logic of a change onto the spare cells' masters
# The cone, the masters and the output are filled in by the patch plan.
REMAP_LIBS = $(foreach group,INVBUF_RVT_SS_nldm_220122 SIMPLE_RVT_SS_nldm_211120 AO_RVT_SS_nldm_211120 OA_RVT_SS_nldm_211120,\
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group).lib.gz)
REMAP_COMMAND = REMAP_LIBS='$(REMAP_LIBS)' gatesyn tools/eco_remap.tcl {cone} '{masters}' {output}
