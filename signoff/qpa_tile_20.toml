include = "signoff/qpa_tile_20.limits.toml"
design = "designs/qpa_tile_20.json"

[files]
synth = "build/qpa_tile_20/1_synth.v"
def = "build/qpa_tile_20/6_final.def"
gds = "build/qpa_tile_20/6_final.gds"

# Functional mode, the main one
[[mode]]
name = "func"
sdc = ["constraints/qpa_tile_20.sdc"]

# Scan shift at 200 MHz
[[mode]]
name = "shift"
sdc = ["constraints/qpa_tile_20.sdc"]

# Feedthrough ports: 60% of the period (461.4 ps) outside the tile, so that a bit
# crosses from one tile's register to the next tile's in one cycle
[[timing.port]]
name = "bc_*"
modes = ["func"]
input_ns = [0.0, 0.4614]
output_ns = [0.0, 0.4614]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rc_*"
modes = ["func"]
input_ns = [0.0, 0.4614]
output_ns = [0.0, 0.4614]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Scan chains cross the channels as the feedthroughs do
[[timing.port]]
name = "scan_in_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out_*"
modes = ["shift"]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Scan ports in the functional mode cross the channels as the feedthroughs do
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4614]
output_ns = [0.0, 0.4614]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Element number, tied to constants at the top
[[timing.port]]
name = "tile_id*"
modes = ["func"]
input_ns = [0.0, 0.4614]
driver = "BUFx4_ASAP7_75t_R"

# Clock and test controls
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

# Every other port in the shift mode, at 60% of the 5 ns period outside
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Scan flops, clock gates and chains come with layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after placement, and the RTL ties the scan outputs to 0"

# SRAMs of the top, which the tile's bench runs around it
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

# Test mode input with nothing to bypass inside the tile
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "every tile register is a scan flop with a synchronous reset, and the tile has no clock mux or synchronizer for scan_mode to bypass; the port stays so that each tile's south-edge test controls match"
