include = "signoff/qpa_array_20.limits.toml"
design = "designs/qpa_array_20.json"

# The 14 tiles as macros and eight SRAMs make each tool run longer
patience = 3

# Element tile of the speed grade, hardened and signed off at its own level
[[macro]]
name = "qpa_tile"
lef = "build/qpa_tile_20/qpa_tile.lef"
gds = "build/qpa_tile_20/6_final.gds"
lib = { slow = "build/qpa_tile_20/qpa_tile_slow.lib", typical = "build/qpa_tile_20/qpa_tile_typical.lib", fast = "build/qpa_tile_20/qpa_tile_fast.lib" }

[files]
synth = "build/qpa_array_20/1_synth.v"
def = "build/qpa_array_20/6_final.def"
gds = "build/qpa_array_20/6_final.gds"

# Functional mode, the main one
[[mode]]
name = "func"
sdc = ["constraints/qpa_array_20.sdc"]

# Scan shift at 200 MHz, with the cfg_clk registers on core_clk
[[mode]]
name = "shift"
sdc = ["constraints/qpa_array_20.sdc"]

# Scan ports: 40% of the shift period outside the array
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Scan ports in the functional mode: 40% of the period outside the array
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3076]
output_ns = [0.0, 0.3076]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Clock, resets and test controls
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

# Every other port in the shift mode: 40% of the 5 ns period outside
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# SRAMs of the kit, simulated by models that overwrite on a write
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

# Reset inputs
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously into a two-stage synchronizer of its own clock, which times the release"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "scan_mode holds the synchronizer outputs inactive, so no shifting register sees the raw resets"

# Scan flops, clock gates and chains come with layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after placement, and the RTL ties the scan outputs to 0"

# Response bit that the interface leaves unused, and write data that it ignores
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "bit 0 of each response code is 0, because the interface answers OKAY or SLVERR and never EXOKAY or DECERR; bit 1 carries SLVERR"

[[allow]]
what = "unread_input"
names = ["s_axil_wstrb", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "the interface ignores the write strobes, and no control register has bits above 15"

# The divider register is clocked from an early branch of the trunk, so that
# the cfg_clk registers land with the core registers; it samples cfg_phase
# about 190 ps ahead of the mean and still keeps the port's 370 ps budget.
[[timing.offset]]
name = ["u_clock_reset.cfg_divided*"]
reason = "the cfg_clk divider is clocked early on purpose, so that the control registers' clock lands with the core registers' clock"
