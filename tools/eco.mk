# Tool commands of the ECO

# Synthesize a patched level into a folder of its own
# $(call SYNTHESIZE_INTO,top,folder,RTL files,SDC files,macro Liberty files,black boxes)
SYNTHESIZE_INTO = mkdir -p $(2)/logs $(2)/reports && \
	SYNTH_RTL_FILES='$(3)' \
	SYNTH_SDC='$(4)' \
	SYNTH_MACRO_LIBS='$(5)' \
	SYNTH_BLACKBOXES='$(6)' \
	SYNTH_LIBS='$(SYNTH_LIBS)' \
	SYNTH_LEFS='$(SYNTH_LEFS)' \
	SYNTH_WIRE_RC='$(SYNTH_WIRE_RC)' \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	SYNTH_EFFORT='$(SYNTH_EFFORT)' \
	SYNTH_LATE_DERATE='$(SYNTH_LATE_DERATE)' \
	SYNTH_LEAK_PRICE='$(SYNTH_LEAK_PRICE)' \
	SYNTH_THREADS='$(SYNTH_THREADS)' \
	SYNTH_STAGES_DIR='$(2)/synth_stages' \
	gatesyn tools/synth.tcl $(1) $(2) > $(2)/logs/1_synth.log 2>&1
