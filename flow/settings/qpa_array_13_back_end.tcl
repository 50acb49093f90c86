# Element array back end, production base

# Input ports' registers
# The registers that a stream input reaches through buffers alone are
# clocked from an early branch of their own, 22 ps ahead of the top's mean
# at the fast corner (about 33 at the slow one, within the 41.65 ps that
# port registers may lie from the mean). At the mean, with the 5% derates,
# the stream input's beat registers took 1,321 of the top's 1,931 hold
# buffers.
set input_branch_ports {s_axis_* m_axis_tready}
set input_clock_driver BUFx16f_ASAP7_75t_SL
set input_clock_lead 22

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
# With the input ports' registers ahead of the mean, their hold needs no
# padding of its own.
set port_hold_margin 0

# Final database
set raise_port_setup_floor 0
