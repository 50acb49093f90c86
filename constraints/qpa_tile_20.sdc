# Element tile constraints, 1.3 GHz speed grade

# Pick the mode
# Sign-off names its mode in SIGNOFF_MODE. Synthesis and layout run in the
# mode "flow" unless SDC_MODE says otherwise: functional clocks with scan_en
# left free, so that the shift paths also get hold repair.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(SDC_MODE)]} {
  set mode $::env(SDC_MODE)
} else {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "unknown constraint mode '$mode'"
}

# Leave out the port drivers when writing the tile's timing views
# A driving cell on core_clk would be counted into every arc of the views.
set views [expr {[info exists ::env(SDC_FOR_VIEWS)] && $::env(SDC_FOR_VIEWS) eq "1"}]

# core_clk

# Define the clock
if {$mode eq "shift"} {
  set period 5000.0
} else {
  set period 769.0
}
create_clock -name core_clk -period $period [get_ports core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Margins

# Set uncertainty and on-chip variation
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls

if {$mode eq "func"} {
  # Functional mode: no shift, and every clock gate follows its enable
  set_case_analysis 0 [get_ports scan_mode]
  # Functional mode: scan_en low
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # Shift mode: test mode on
  set_case_analysis 1 [get_ports scan_mode]
} else {
  # Layout: functional clocking, with scan_en free so that shift paths are timed too
  set_case_analysis 0 [get_ports scan_mode]
}

# Drivers and loads

if {!$views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Ports

# Count budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]

# Feedthrough budget
# A bundle, result or scan bit leaves a register in one tile and is captured
# by a register in the next tile in the same cycle. The period is split 40%
# inside the driving tile, 20% for the channel and 40% inside the receiving
# tile, so every edge port sees 60% of the period outside the tile. The top
# times the tiles by their Liberty views, which hold the tile's own 40%, so
# its bundle drivers and result receivers get the same 60%.
set outside [expr {0.6 * $period}]

set edge_inputs [get_ports {bc_in_* rc_in_* scan_in_e* scan_in_w*}]
set_input_delay {*}$core_edge -max $outside $edge_inputs
set_input_delay {*}$core_edge -min 0 $edge_inputs

set edge_outputs [get_ports {bc_out_* rc_out_* scan_out_e* scan_out_w*}]
set_output_delay {*}$core_edge -max $outside $edge_outputs
set_output_delay {*}$core_edge -min 0 $edge_outputs

# Element number, tied to constants at the top and budgeted as an edge input
set_input_delay {*}$core_edge -max $outside [get_ports tile_id*]
set_input_delay {*}$core_edge -min 0 [get_ports tile_id*]

# Scan enable
# scan_en is free in the shift and layout modes. In the shift mode it is timed
# at the 200 MHz shift clock with the scan ports' 60% outside, which covers the
# shift-to-capture and capture-to-shift transitions into every flop and clock
# gate. The layout mode times it at the functional period, which is stricter.
if {$mode ne "func"} {
  set scan_enable_outside $outside
  # A level that sets layout_scan_enable_share gives scan_en that share of the
  # period outside in the layout mode instead
  if {$mode eq "flow" && [info exists ::layout_scan_enable_share]} {
    set scan_enable_outside [expr {$::layout_scan_enable_share * $period}]
  }
  set_input_delay {*}$core_edge -max $scan_enable_outside [get_ports scan_en]
  set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
}
