# Synthesis of the speed grade (release 2.0)

# SLVT is open to synthesis at 769 ps, held back by a leakage price on the
# leakiest twin of each cell so that synthesis takes it only on the worst
# cones. The flops stay LVT.
S20_SYNTH_VTS := LVT RVT SLVT
S20_LEAK_PRICE ?= 0.02
build/qpa_tile_20/% build/qpa_array_20/%: SYNTH_VTS := $(S20_SYNTH_VTS)
build/qpa_tile_20/% build/qpa_array_20/%: SYNTH_DONT_USE := $(SYNTH_DONT_USE) *DFF*_ASAP7_75t_SL
build/qpa_tile_20/% build/qpa_array_20/%: SYNTH_LEAK_PRICE := $(S20_LEAK_PRICE)
SYNTH_STAMP_qpa_tile_20 := tools/speed.mk
SYNTH_STAMP_qpa_array_20 := tools/speed.mk
build/qpa_tile_20/% build/qpa_array_20/%: SYNTH_LEFS := $(SYNTH_LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
