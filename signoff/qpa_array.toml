include = ["signoff/qpa_array.limits.toml", "signoff/qpa_array_common.toml"]
design = "designs/qpa_array.json"

# The 14 tiles as macros and eight SRAMs make each tool run longer
patience = 3

[files]
synth = "build/qpa_array/1_synth.v"
def = "build/qpa_array/6_final.def"
gds = "build/qpa_array/6_final.gds"
