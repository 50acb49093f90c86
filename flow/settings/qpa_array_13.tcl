# Element array top level, production base

# Scan
# Each array chain runs east through a tile chain of each tile in its row,
# back west through another, and then through a twelfth of the top region's
# flops, about 330, so the twelve chains are within a few flops of each
# other. The share follows the tiles rather than leading into them, because
# a tile's scan inputs must keep the nets of the RTL for the equivalence of
# the layout with the synthesized netlist, which compares macro inputs.
set scan_port_pairs {}
set scan_tile_exits {{scan_out 0 5 {north_row\[0\].u_north_tile} scan_out_w 0} {scan_out 6 11 {south_row\[0\].u_south_tile} scan_out_w 0}}

# Spare cells
# The tile's mix and a clock gate in each group. A group stands every 27 um
# along the middle channel, and groups are added to the top region where
# they reach the most sites still out of reach, until every site of both
# has a whole group within 20 um. The gate's clock is tied low with its
# enables, so that it loads no tree until a fix hangs it on a clock leaf.
set spare_prefix spare_
set spare_group {TIELOx1_ASAP7_75t_R INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R
  NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
  AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R XOR2x2_ASAP7_75t_R SDFHx1_ASAP7_75t_R ICGx1_ASAP7_75t_R}
set spare_group_rows 2
set spare_tie TIELOx1_ASAP7_75t_R
set spare_clocked {SDFHx1_ASAP7_75t_R}
set spare_clock_port core_clk
set spare_clock_pin CLK
set spare_distance 20.0
set spare_regions {{96.12 99.09 453.222 105.03 13 1}}
set spare_search 6.0
set spare_cover {{0.54 0.54 96.12 203.31} {96.12 97.2 453.222 106.92}}
set spare_cover_margin 1.5
# The array's and the tiles' pins keep the rows beside them for their
# buffers and wires. Between two SRAMs whose pins face each other, 2.16 um
# from each side leaves room for a group in the middle of the channel.
set spare_pin_clearance 4.32
set spare_block_pin_clearances {fakeram_* 2.16}
set spare_macro_clearance 0
set spare_keepouts {}
# No group fits in the strips of rows beside pins that run along the SRAMs:
# west of them beside the array's ports, and east of them beside the first
# tiles' west pins. Their cells reach a group past the SRAMs within 40 um.
# The strip east of the last tiles holds only the ties of their unused
# inputs, and is left out.
set spare_reach_boxes {{0.54 14.8 1.512 189.34 40} {92.124 56.8 96.12 147.34 40} {453.222 0.54 456.516 203.31 none}}

# Hold repair
# An input port's hold counts from the mean clock arrival with no delay
# outside, and with the 5% derates on about 215 ps of insertion at FF each
# stream input bit needs some 30 ps more than its wire. Buffers gave that
# in chains of five (1,321 of the top's 1,931 hold buffers), and the kit's
# hold delay cells give more delay for their area.
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
