# Element array top level

# Floorplan
# The cell area is the first placement's cells inside the top region.
set placed_cell_area 2050.0
set target_utilization 0.61
set core_margin 0.54
set max_routing_layer M7
set tile_gap 1.728
set middle_channel 8.64
set east_end_strip 4.32
set sram_counts {fakeram_256x128 6 fakeram_256x64 2}
set sram_columns {broadcast broadcast collector program}
set broadcast_master fakeram_256x128
set collector_master fakeram_256x128
set program_master fakeram_256x64
set broadcast_pattern {u_broadcast_memory.*}
set collector_pattern {u_collector.*}
set program_pattern {u_program_memory.*}
set tile_name_pattern {(north|south)_row\[(\d+)\]}
set channel_weights {1 5 5 3}
set minimum_pin_channel 4.0
set sram_halo 1.08
set sram_gap 4.32
set tile_halo 1.08

# Pins
set pin_spacing_tracks 6
set pin_edge_clearance 2.16

# Taps
set tap_distance 25
set macro_row_halo 1.08

# Power grid
# Supply pins on the two top layers, where the chip grid can land
set supply_pin_layers {M8 M9}
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m5_strap_offset 0.3
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.4
set m6_strap_offset 0.513
set m7_strap_width 0.544
set m7_strap_spacing 0.192
set m7_strap_pitch 10.8
set m7_strap_offset 2.0
set m8_strap_width 1.6
set m8_strap_spacing 1.0
set m8_strap_pitch 21.6
set m8_strap_offset 5.0
set m9_strap_width 1.6
set m9_strap_spacing 1.0
set m9_strap_pitch 21.6
set m9_strap_offset 5.0
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3
set tile_grid_halo 0
set sram_grid_halo 1.08

# Scan
# The divider register makes cfg_clk, so it stays out of the chains.
set scan_exclude {*cfg_divided*}
set synchronizer_pattern {reset_sync\.first_n}
set scan_port_pairs {{scan_in scan_out 8 11}}
set scan_strip_width 4.32

# Global placement
set place_density 0.68

# Repair
set setup_margin 0.0
set max_slvt_share 0.25
