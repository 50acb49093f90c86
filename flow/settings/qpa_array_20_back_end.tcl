# Element array back end, 1.3 GHz speed grade

# Tile clock branches
# The routed 2.0 tile's registers land 160 ps after its clock pin at the
# slow corner, extracted and with the pin driven ideally (1.3 tile: 154 ps).
set tile_clock_insertion 160.0
