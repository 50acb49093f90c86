# Element array back end, 1.3 GHz speed grade

# Tile clock branches
# The routed 2.0 tile's registers land 158 to 161 ps after its clock pin at
# the slow corner, extracted and with the pin driven ideally (1.3 tile:
# 154 ps), as its tree and hold repair went through the runs of the release.
set tile_clock_insertion 161.0

# Repair after the tree
# Each tile's clock pin gets a stage only where it is short of its target by
# more than half a stage (14 ps), so the tiles, whose registers set the mean
# clock of the flat array, can land up to 14 ps from the top's own mean.
# With the final 2.0 tile twelve of them landed 4 to 12 ps early, and flat
# hold at FF from the stream inputs read -2.8 ps where the top alone met
# it, so the input ports' registers keep 12 ps.
set port_hold_margin 12

# Final database
# Flat timing read the outputs' setup 12 to 20 ps under the top alone, for
# the same reason (-3.2 ps to m_axis_tdata[60] with the sign-off parasitics,
# -8.3 ps with the flow's, where the raise had kept 20 ps in the top's own
# multi-corner timing). The raise leaves the paths to the outputs 40 ps.
set raise_port_setup_floor 40
