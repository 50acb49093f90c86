# Element tile back end, low-power base

# Clock tree
# Buffers up to x12 in clusters of 48 sinks within 30 um: of the trees
# rebuilt on release 1.1, the one that took the least power and held every
# limit.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_sink_cluster_size 48
set clock_sink_cluster_diameter 30

# Repair after the tree
set downsize_flops 1

# Final database
set raise_threshold 1
