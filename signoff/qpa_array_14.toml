include = ["signoff/qpa_array_14.limits.toml", "signoff/qpa_array_common.toml"]
design = "designs/qpa_array_14.json"

# The 14 tiles as macros and eight SRAMs make each tool run longer
patience = 3

# Element tile of the production base, unchanged from release 1.3
[[macro]]
name = "qpa_tile"
lef = "build/qpa_tile_13/qpa_tile.lef"
gds = "build/qpa_tile_13/6_final.gds"
lib = { slow = "build/qpa_tile_13/qpa_tile_slow.lib", typical = "build/qpa_tile_13/qpa_tile_typical.lib", fast = "build/qpa_tile_13/qpa_tile_fast.lib" }

[files]
synth = "build/qpa_array_14/1_synth.v"
def = "build/qpa_array_14/6_final.def"
gds = "build/qpa_array_14/6_final.gds"

# Release 1.3 routed array, which the change edits in metal and vias alone
[frozen]
start = "build/qpa_array_13/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "the fix is made from spare cells after the base layers have gone to masks, and its new wires are routed on M1 to M4 with V1 to V3, so that V4 and every layer above it keep their 1.3 masks"

# Size of the change: no cell is added, removed, resized or moved, and the
# nets whose pins change are those of the patch plan
# (build/qpa_array_14/eco_plan.json), which stops when this goal is not its
# count
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 146

# Response bit that the interface leaves unused
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "bit 0 of each response code is 0, because the interface answers OKAY or SLVERR and never EXOKAY or DECERR; bit 1 carries SLVERR"
