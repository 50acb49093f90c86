# Element array back end, 1.3 GHz speed grade

# Tile clock branches
# The routed 2.0 tile's registers land 161 ps after its clock pin at the
# slow corner, extracted and with the pin driven ideally (1.3 tile: 154 ps).
set tile_clock_insertion 161.0

# Final database
# Flat timing read the outputs' setup 12.2 ps under the top alone (-3.3
# against +8.9 ps from send_entry_copy[15] to m_axis_tdata[172]), because the
# tiles' registers, which set the mean clock of the flat array, land within
# half a delay stage of the top's. The raise leaves the paths to the outputs
# 20 ps.
set raise_port_setup_floor 20

