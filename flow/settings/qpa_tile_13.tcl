# Element tile, production base

# Scan
# Twelve chains of about 306 flops, six running east and six west, so that
# each array chain passes one of each through a row of seven tiles
set scan_port_pairs {{scan_in_e scan_out_e 0 5} {scan_in_w scan_out_w 0 5}}
