include = ["signoff/qpa_array_eco.limits.toml", "signoff/qpa_array_common.toml", "signoff/qpa_array_okay.toml"]
design = "designs/qpa_array_eco.json"

# Fourteen tiles as macros and eight SRAMs make each tool run longer
patience = 3

# Element tile, hardened and signed off at its own level
[[macro]]
name = "qpa_tile"
lef = "build/qpa_tile/qpa_tile.lef"
gds = "build/qpa_tile/6_final.gds"
lib = { slow = "build/qpa_tile/qpa_tile_slow.lib", typical = "build/qpa_tile/qpa_tile_typical.lib", fast = "build/qpa_tile/qpa_tile_fast.lib" }

[files]
synth = "build/qpa_array_eco/1_synth.v"
def = "build/qpa_array_eco/6_final.def"
gds = "build/qpa_array_eco/6_final.gds"

# Release 1.0 routed database, which the ECO edits in place
[frozen]
start = "build/qpa_array/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_17042_", "_17043_"]
reason = "the OR3 and AO32 gates that formed the old next state of s_axil_rdata[8], removed by the edit because nothing else reads them"

# Size of the change, counted from the patched netlist before the layout run
# (build/qpa_array_eco/eco_summary.json): one register's cone of three new
# gates, two dead gates, and the 11 nets whose pins change with the 3 new
# and 2 deleted ones
[[goal]]
figure = "cells_added"
max = 3

[[goal]]
figure = "cells_removed"
max = 2

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 16
