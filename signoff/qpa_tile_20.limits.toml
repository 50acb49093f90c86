# Element tile, 1.3 GHz speed grade (release 2.0): the specification's
# limits at the faster clock, with release 1.2's energy per cycle as the
# power goal
kind = "block"
kit = "asap7"

# Planned size: twice the estimate of 25,000 cells
cells = 50000

# Share of the 3% static drop inside the tile
[limits]
ir_drop_pct = 1.0

# Outline of release 1.3: 49.1 x 97.2 um, in which the routed tile's cells
# fill its core at the specification's 68% utilization or more
[[goal]]
figure = "die_area_um2"
max = 4800.0

# Tiles route on M1 to M6 only
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Functional clock, 1.3 GHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.769
uncertainty_ns = [0.008, 0.025]

# Scan shift, 200 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

# Power on the workload at the typical corner, as the command counts it:
# release 1.2's goal of 10.3 mW at 1.2 GHz, scaled by 1.3/1.2
[[goal]]
figure = "power_mw"
max = 11.15

# Setup kept for the metal-only ECOs that the spare cells are for
[[goal]]
figure = "setup_slack_ns"
min = 0.005
