# Element tile back end, 1.3 GHz speed grade

# Clock tree
# With the 1.3 clusters (48 sinks within 30 um) the 2.0 tile's tree took 236
# buffers and 8,974 um of wire against 1.3's 203 and 8,134 um, because its
# registers lie wider apart, and the tree was 0.07 mW over 1.3's energy per
# cycle. Wider clusters give back the leaf buffers.
set clock_sink_cluster_diameter 40

# Final database
# The sign-off command read the 2.0 tile's setup 3.5 ps above the flow's
# extraction (+8.5 against +5.0 ps), so a floor of 3.5 ps here still leaves
# sign-off about 2 ps over its +5 ps goal.
set raise_setup_floor 3.5
