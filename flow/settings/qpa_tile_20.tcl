# Element tile, 1.3 GHz speed grade

# Hold repair
# The 1.3 tile was padded with BUFx2 and BUFx4 alone. At 769 ps its 934 hold
# buffers took 0.218 mW of the 11.238 mW at sign-off, over the 11.15 mW goal,
# and the kit's hold delay cells give more delay for their switched load.
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
