# Element array top level, production base

# Scan
# Each array chain takes a twelfth of the top region's flops, about 330,
# then runs east through a tile chain of each tile in its row and back west
# through another, so the twelve chains are within a few flops of each other.
set scan_port_pairs {}
set scan_tile_entries {{scan_in 0 5 {north_row\[0\].u_north_tile} scan_in_e 0} {scan_in 6 11 {south_row\[0\].u_south_tile} scan_in_e 0}}
