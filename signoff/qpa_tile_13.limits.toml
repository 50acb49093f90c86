# Element tile, production base (release 1.3): the specification's limits,
# as for the tile, with release 1.2's power and setup goals
kind = "block"
kit = "asap7"

# Planned size: twice the estimate of 25,000 cells
cells = 50000

# Share of the 3% static drop inside the tile
[limits]
ir_drop_pct = 1.0

# Outline, frozen with the RTL: 49.1 x 97.2 um, in which the routed tile's
# cells fill its core at the specification's 68% utilization or more
[[goal]]
figure = "die_area_um2"
max = 4800.0

# Tiles route on M1 to M6 only
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Functional clock, 1.2 GHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

# Scan shift, 200 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

# Power on the workload at the typical corner, as the command counts it:
# release 1.2's goal, which the spare cells and the rebuilt chains must keep
[[goal]]
figure = "power_mw"
max = 10.3

# Setup kept for the metal-only ECOs that the spare cells are for
[[goal]]
figure = "setup_slack_ns"
min = 0.005
