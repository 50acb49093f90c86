include = ["signoff/qpa_array_lp.limits.toml", "signoff/qpa_array_common.toml", "signoff/qpa_array_okay.toml"]
design = "designs/qpa_array_lp.json"

# The 14 tiles as macros and eight SRAMs make each tool run longer
patience = 3

# Element tile of the low-power base, hardened and signed off at its own level
[[macro]]
name = "qpa_tile"
lef = "build/qpa_tile_lp/qpa_tile.lef"
gds = "build/qpa_tile_lp/6_final.gds"
lib = { slow = "build/qpa_tile_lp/qpa_tile_slow.lib", typical = "build/qpa_tile_lp/qpa_tile_typical.lib", fast = "build/qpa_tile_lp/qpa_tile_fast.lib" }

[files]
synth = "build/qpa_array_lp/1_synth.v"
def = "build/qpa_array_lp/6_final.def"
gds = "build/qpa_array_lp/6_final.gds"
