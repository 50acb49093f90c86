# Stream output proof of release 2.0

# Name the module's files and the damaged copies
STREAM_PROOF := build/checks/stream_output
STREAM_RTL := rtl/common/qpa_clock_gate.sv rtl/top/qpa_stream_out.sv
STREAM_FAULTS := $(basename $(notdir $(sort $(wildcard tests/cases/stream_output_faults/*.patch))))
STREAM_NETLISTS := $(foreach name,release_2.0 $(STREAM_FAULTS),$(STREAM_PROOF)/$(name)/1_synth.v)
STREAM_PROOF_BUDGET ?= 600
STREAM_SYNTH_INPUTS := $(S20_SOURCE)/applied tools/synth.tcl tools/tools.mk tools/eco.mk

# Prove the 2.0 module equal to the 1.4 one, and see the proof fail on each damaged copy
.PHONY: check-stream-output
check-stream-output: eco-14-sources $(STREAM_NETLISTS)
	python3 tests/equivalence/stream_output.py --golden $(E14_SOURCE) --candidate $(STREAM_PROOF)/release_2.0 \
	  $(foreach name,$(STREAM_FAULTS),--fault $(STREAM_PROOF)/$(name)) --files $(STREAM_RTL) --lib $(SYNTH_LIBS) \
	  --work $(STREAM_PROOF)/proofs --threads $(CHECK_THREADS) --budget $(STREAM_PROOF_BUDGET)

# Synthesize the module alone from a copy of its 2.0 files
# Each netlist has a folder of its own, so that no level's netlist changes.
$(STREAM_PROOF)/release_2.0/1_synth.v: $(STREAM_SYNTH_INPUTS)
	@echo "Synthesizing qpa_stream_out of release 2.0"
	rm -rf $(@D) && mkdir -p $(@D)/src
	cd $(S20_SOURCE) && cp --parents $(STREAM_RTL) $(CURDIR)/$(@D)/src
	$(call SYNTHESIZE_INTO,qpa_stream_out,$(@D),$(addprefix $(@D)/src/,$(STREAM_RTL)),,,) \
	  || { tail -20 $(@D)/logs/1_synth.log; exit 1; }

# Synthesize it once more for each damaged copy
$(STREAM_PROOF)/%/1_synth.v: tests/cases/stream_output_faults/%.patch $(STREAM_SYNTH_INPUTS)
	@echo "Synthesizing qpa_stream_out of release 2.0 with $< applied"
	rm -rf $(@D) && mkdir -p $(@D)/src
	cd $(S20_SOURCE) && cp --parents $(STREAM_RTL) $(CURDIR)/$(@D)/src
	patch -d $(@D)/src -p1 --forward --quiet --no-backup-if-mismatch < $<
	$(call SYNTHESIZE_INTO,qpa_stream_out,$(@D),$(addprefix $(@D)/src/,$(STREAM_RTL)),,,) \
	  || { tail -20 $(@D)/logs/1_synth.log; exit 1; }

$(STREAM_PROOF)/%: SYNTH_THREADS := $(CHECK_THREADS)
