# Element array top level, production base

# Scan
# Each array chain takes a twelfth of the top region's flops, about 330,
# then runs east through a tile chain of each tile in its row and back west
# through another, so the twelve chains are within a few flops of each other.
set scan_port_pairs {}
set scan_tile_entries {{scan_in 0 5 {north_row\[0\].u_north_tile} scan_in_e 0} {scan_in 6 11 {south_row\[0\].u_south_tile} scan_in_e 0}}

# Hold repair
# An input port's hold counts from the mean clock arrival with no delay
# outside, and with the 5% derates on about 215 ps of insertion at FF each
# stream input bit needs some 30 ps more than its wire. Buffers gave that
# in chains of five (1,321 of the top's 1,931 hold buffers), and the kit's
# hold delay cells give more delay for their area.
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
