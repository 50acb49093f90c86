# Element array back end, production base

# Tile clock branches
# Each tile's clock pin is delayed until the tile's registers land with the
# top's: the pin aims at the top's mean arrival less the tile's own mean
# insertion, 154 ps at the slow corner on the routed 1.3 tile (flat timing,
# extracted). A stage is a BUFx2, about 28 ps at the slow corner, so a pin
# within half of that is left as it is.
set tile_clock_insertion 154.0
set tile_clock_offset 0.0
set tile_clock_buffer BUFx2_ASAP7_75t_SL
set tile_half_stage 14

# Repair after the tree
# With the tiles level with the top, the input ports' registers need no more
# hold than the others.
set port_hold_margin 0

# Final database
set raise_port_setup_floor 0
