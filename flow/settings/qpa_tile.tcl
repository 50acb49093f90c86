# Element tile

# Floorplan
# The cell area is the first placement's, after repair and legalization.
set placed_cell_area 3079.0
set target_utilization 0.67
set core_width_target 48.0
set core_margin 0.54
set max_routing_layer M6

# Pins
set pin_spacing_tracks 6
set pin_edge_clearance 1.08
set south_pin_spacing_tracks 8

# Taps
set tap_distance 25
set macro_row_halo 1.08

# Power grid
set supply_pin_layers M6
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m5_strap_offset 0.3
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.4
set m6_strap_offset 0.513

# Scan
set scan_exclude {}
set scan_port_pairs {{scan_in_e scan_out_e 0 3} {scan_in_w scan_out_w 0 3}}
set scan_strip_width 4.32

# Global placement
set place_density 0.72

# Repair
set setup_margin 0.0
set max_slvt_share 0.25
