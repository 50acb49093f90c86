# Element tile, production base

# Scan
# Twelve chains of about 306 flops, six running east and six west, so that
# each array chain passes one of each through a row of seven tiles
set scan_port_pairs {{scan_in_e scan_out_e 0 5} {scan_in_w scan_out_w 0 5}}

# Spare cells
# A group every 16 um each way, so that every cell has a whole group within
# 20 um. The mix covers small logic fixes, all RVT so that the threshold
# raise passes them by, and is tied low through the group's own TIELO. The
# flop's clock is on core_clk, so that a fix gets a clocked flop with metal
# alone.
set spare_prefix spare_
set spare_group {TIELOx1_ASAP7_75t_R INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R
  NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
  AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R XOR2x2_ASAP7_75t_R SDFHx1_ASAP7_75t_R}
set spare_group_rows 2
set spare_tie TIELOx1_ASAP7_75t_R
set spare_clocked {SDFHx1_ASAP7_75t_R}
set spare_clock_port core_clk
set spare_clock_pin CLK
set spare_distance 20.0
set spare_regions {{0.54 0.54 48.546 96.66 3 6}}
set spare_search 4.0
# The west and east edges carry a pin every 0.288 um on M4, and the south
# edge the test controls. The rows next to them are left to the port buffers.
set spare_pin_clearance 4.32
set spare_macro_clearance 0
set spare_keepouts {}

# Repair
# The repair starts from the placed netlist without the buffers of timed
# global placement. In the layout mode scan_en gets 40% of the period outside
# the tile instead of the shift mode's 60%. At 60% the repair rebuilt the
# scan_en tree toward the clock gates' test enables, and with 40% the tile's
# tree still leaves the top's tree a share of the period in the array's
# layout mode.
set repair_from_unbuffered 1
set layout_scan_enable_share 0.4
