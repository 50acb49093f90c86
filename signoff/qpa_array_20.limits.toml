# Element array top level, 1.3 GHz speed grade (release 2.0): the
# specification's limits at the faster clock, with the port budgets scaled
# to the period and release 1.2's power goal, apart from its fixed SRAM
# figures, scaled to the clock
kind = "block"
kit = "asap7"

# Planned size of the top level alone: twice the estimate of 30,000 cells
cells = 60000

# Share of the 3% static drop from the array's pins to the tile pins
[limits]
ir_drop_pct = 2.0

# Outline of release 1.0: 457.1 x 204.1 um, the top region at the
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

# Functional clock, 1.3 GHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.769
uncertainty_ns = [0.008, 0.025]

# Control clock, core_clk divided by two
[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.538
uncertainty_ns = [0.008, 0.025]

# Scan shift, 200 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

# Stream input on core_clk: the 1.2 GHz budgets of 400 ps and 380 ps
# outside, scaled by 769/833 and rounded up to the ps
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.351]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Stream output on core_clk, with the same budgets
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.351]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# AXI4-Lite on cfg_clk: the 600 MHz budgets of 750 ps and 700 ps outside,
# scaled by 1,538/1,666 and rounded up to the ps
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.693]
output_ns = [0.0, 0.647]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Control clock phase from the chip's common divider, on core_clk
[[timing.port]]
name = "cfg_phase"
modes = ["func"]
input_ns = [0.0, 0.370]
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
# tile at its own run's figure. Release 1.2's goal of 205.0 mW at 1.2 GHz:
# its 36.0 mW of fixed SRAM IR figures as they are, and the other 169.0 mW
# scaled by 1.3/1.2
[[goal]]
figure = "power_mw"
max = 219.1

# Setup kept for the metal-only ECOs that the spare cells are for
[[goal]]
figure = "setup_slack_ns"
min = 0.005
