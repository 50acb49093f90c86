# Element tile, production base

# Scan
# Twelve chains of about 306 flops, six running east and six west, so that
# each array chain passes one of each through a row of seven tiles
set scan_port_pairs {{scan_in_e scan_out_e 0 5} {scan_in_w scan_out_w 0 5}}

# Repair
# The repair starts from the placed netlist without the buffers of timed
# global placement. In the layout mode scan_en gets 40% of the period outside
# the tile instead of the shift mode's 60%. At 60% the repair rebuilt the
# scan_en tree toward the clock gates' test enables, and with 40% the tile's
# tree still leaves the top's tree a share of the period in the array's
# layout mode.
set repair_from_unbuffered 1
set layout_scan_enable_share 0.4
