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
