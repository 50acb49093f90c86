# Clock tree, routing and views

# Clock tree
# Clock buffers are SLVT, which took a fifth off the tile's insertion delay
# against LVT for about 2% of the cells. Clock wires are priced at M5.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL \
  BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_wire_layer M5
set clock_bottom_layer M4

# Repair after the tree
set hold_buffer_pattern {hold*}
set port_hold_margin 0
set max_hold_buffer_share 0.07
set downsize_flops 0

# Routing
set bottom_routing_layer M2
set route_threads 8
# Fillers of each flavor, so that every gap matches the implant of its neighbors
set filler_cells {}
foreach tag $threshold_tags {
  lappend filler_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}

# Final database
# The raise keeps setup at SS in the functional mode above the floor. The
# flow's extraction reads setup about 2.4 ps under the sign-off command's, so
# 5 ps here meets sign-off's +5 ps goal with that to spare.
set raise_threshold 0
set raise_setup_floor 5
set raise_port_setup_floor 0
