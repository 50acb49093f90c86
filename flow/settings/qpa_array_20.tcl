# Element array top level, 1.3 GHz speed grade

# Hold repair
# The two smaller hold delay cells only. With the 2.0 tile the repair put an
# HB3 and an HB4 (204 ps at SS, 69 ps at FF) between a cfg_clk register at a
# chain's tail and scan_out[4], where the slow and fast corners timed in one
# session asked for about 21 ps at FF, and the path then missed setup to the
# port by 7.2 ps after detailed routing.
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R}
