# Element array back end, low-power base

# Early branches
# Each SRAM has a clock gate of its own in its wrapper, which takes the
# place of the buffer at the SRAM's clock pin on the early branch.
set sram_clock_gate u_clock_gate.u_icg
set sram_clock_gate_cell ICGx4_ASAP7_75t_SL

# Repair after the tree
# With the top's registers gated, flat timing read hold at the input ports'
# registers 7.5 to 8.2 ps under the top alone (-1.8 against +6.4 ps at FF),
# so those ends keep 8 ps more than the margin, and 3 ps for the routes. The
# padding is given after the tree and again after routing, since the
# repairs between take part of it back.
set port_hold_margin 16
set port_hold_buffer BUFx2_ASAP7_75t_R

# The flops keep the drive that the tree's repair gives them. Taken down to
# x1 there, 364 of them sent the repair on global routes into resizing
# 4,888 cells and adding 5,228 buffers, 490 um2 in all.
set downsize_flops 0

# Final database
# Flat timing read the outputs' setup 12.1 ps under the top alone
# (-4.6 against +7.5 ps at m_axis_tdata[176]), so the raise leaves the
# paths to the outputs 15 ps more than the floor.
set raise_threshold 1
set raise_port_setup_floor 20
