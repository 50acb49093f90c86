include = ["signoff/qpa_array_13.limits.toml", "signoff/qpa_array_common.toml", "signoff/qpa_array_okay.toml"]
design = "designs/qpa_array_13.json"

# The 14 tiles as macros and eight SRAMs make each tool run longer
patience = 3

# Element tile of the production base, hardened and signed off at its own level
[[macro]]
name = "qpa_tile"
lef = "build/qpa_tile_13/qpa_tile.lef"
gds = "build/qpa_tile_13/6_final.gds"
lib = { slow = "build/qpa_tile_13/qpa_tile_slow.lib", typical = "build/qpa_tile_13/qpa_tile_typical.lib", fast = "build/qpa_tile_13/qpa_tile_fast.lib" }

[files]
synth = "build/qpa_array_13/1_synth.v"
def = "build/qpa_array_13/6_final.def"
gds = "build/qpa_array_13/6_final.gds"
