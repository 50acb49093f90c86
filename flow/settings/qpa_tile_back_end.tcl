# Element tile back end

# Clock tree
set clock_max_skew 25
set clock_sink_cluster_size 32
set clock_sink_cluster_diameter 20

# Repair after the tree
set post_tree_setup_margin 5
# Extraction reads hold about 3 ps under the global routes' estimate, and
# flat timing reads hold inside a tile a few ps under the tile alone.
set hold_margin 10

# Global routing
set layer_adjustment 0.2
set routed_setup_margin 5

# Detailed routing
set post_route_hold 0
