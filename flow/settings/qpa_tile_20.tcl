# Element tile, 1.3 GHz speed grade

# Hold repair
# The 1.3 tile was padded with BUFx2 and BUFx4 alone. At 769 ps its 934 hold
# buffers took 0.218 mW of the 11.238 mW at sign-off, over the 11.15 mW goal,
# and the kit's hold delay cells give more delay for their switched load.
# They are freed only from the clock tree on, because placement repair took
# 36 of them as buffers and left the placed tile at -11.7 ps.
set hold_repair_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
