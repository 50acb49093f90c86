# Element array top level, metal-only revision of the production base
# (release 1.4): the limits and goals of the 1.3 array, which the fix keeps
kind = "block"
kit = "asap7"

# Planned size of the top level alone: twice the estimate of 30,000 cells
cells = 60000

# Share of the 3% static drop from the array's pins to the tile pins
[limits]
ir_drop_pct = 2.0

# Outline, frozen with the RTL: 457.1 x 204.1 um, the top region at the
# specification's 62% utilization and two rows of seven tiles with channels
# under 10 um
[[goal]]
figure = "die_area_um2"
max = 93600.0

# Signals on M1 to M7, M8 and M9 for power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for IR analysis
[power]
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeram_256x64 = 3.0

# Functional clock, 1.2 GHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

# Control clock, core_clk divided by two
[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.025]

# Scan shift, 200 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

# Stream input on core_clk
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Stream output on core_clk
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# AXI4-Lite on cfg_clk
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.750]
output_ns = [0.0, 0.700]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Control clock phase from the chip's common divider, on core_clk
[[timing.port]]
name = "cfg_phase"
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Sustained throughput over a 4,096-cycle kernel, per element
[[goal]]
figure = "bench_add_sustained_pct"
min = 95.0

[[goal]]
figure = "bench_mul_sustained_pct"
min = 95.0

# Power on the workload at the typical corner, as the command counts it: the
# top's cells, each SRAM by its model plus the IR figures above, and each
# tile at its own run's figure. Release 1.2's goal, which the spare cells and
# the rebalanced clock tree must keep
[[goal]]
figure = "power_mw"
max = 205.0

# Setup kept for the metal-only ECOs that the spare cells are for
[[goal]]
figure = "setup_slack_ns"
min = 0.005
