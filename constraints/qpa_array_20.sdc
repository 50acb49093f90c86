# Element array constraints, 1.3 GHz speed grade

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

# Clock buffer behind the cfg_clk divider and its scan bypass mux
set cfg_clock_pin {u_clock_reset.u_cfg_clock_mux.u_output_buffer/Y}

# core_clk

# Define the clock
if {$mode eq "shift"} {
  set period 5000.0
} else {
  set period 769.0
}
create_clock -name core_clk -period $period [get_ports core_clk]

# cfg_clk

# The divider register samples cfg_phase, which toggles at every core_clk
# edge, so its output is core_clk divided by two. The clock is defined on the
# buffer after the scan bypass mux, because the tree builder fails on a clock
# defined at the register's own output. In shift mode the mux passes core_clk
# and there is no cfg_clk.
if {$mode ne "shift"} {
  create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 2 [get_pins $cfg_clock_pin]
}

# Propagate the clocks once the tree is built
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

# Widen the derate on the SRAMs, which have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# Test controls

if {$mode eq "func"} {
  # Functional mode: cfg_clk from the divider and reset synchronizers live
  set_case_analysis 0 [get_ports scan_mode]
  # Functional mode: scan_en low
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # Shift mode: the bypass mux puts the cfg_clk registers on core_clk
  set_case_analysis 1 [get_ports scan_mode]
} else {
  # Layout: functional clocking, with scan_en free so that shift paths are timed too
  set_case_analysis 0 [get_ports scan_mode]
}

# Drivers and loads

# Leave out the port drivers when writing the array's timing views
# A driving cell on core_clk would be counted into every arc of the views.
if {!([info exists ::env(SDC_FOR_VIEWS)] && $::env(SDC_FOR_VIEWS) eq "1")} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Count budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]

# Functional interfaces

if {$mode ne "shift"} {
  # Stream input and output, on core_clk
  set stream_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast m_axis_tready}]
  set_input_delay {*}$core_edge -max 370 $stream_inputs
  set_input_delay {*}$core_edge -min 0 $stream_inputs
  set stream_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast}]
  set_output_delay {*}$core_edge -max 351 $stream_outputs
  set_output_delay {*}$core_edge -min 0 $stream_outputs

  # Phase of the chip's half-rate clock, on core_clk
  set_input_delay {*}$core_edge -max 370 [get_ports cfg_phase]
  set_input_delay {*}$core_edge -min 0 [get_ports cfg_phase]

  # AXI4-Lite, on cfg_clk
  set cfg_edge [at_mean_arrival cfg_clk]
  set control_inputs [get_ports -filter "direction == input" {s_axil_*}]
  set_input_delay {*}$cfg_edge -max 693 $control_inputs
  set_input_delay {*}$cfg_edge -min 0 $control_inputs
  set control_outputs [get_ports -filter "direction == output" {s_axil_*}]
  set_output_delay {*}$cfg_edge -max 647 $control_outputs
  set_output_delay {*}$cfg_edge -min 0 $control_outputs
} else {
  # Shift mode: every functional port on core_clk, 40% of the period outside
  set shift_outside [expr {0.4 * $period}]
  set data_inputs [get_ports -filter "direction == input" {s_axis_tdata* s_axis_tvalid s_axis_tlast m_axis_tready cfg_phase s_axil_*}]
  set_input_delay {*}$core_edge -max $shift_outside $data_inputs
  set_input_delay {*}$core_edge -min 0 $data_inputs
  set data_outputs [get_ports -filter "direction == output" {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast s_axil_*}]
  set_output_delay {*}$core_edge -max $shift_outside $data_outputs
  set_output_delay {*}$core_edge -min 0 $data_outputs
}

# Scan chains

# The chip's test controller leaves 40% of the period outside the array.
set scan_outside [expr {0.4 * $period}]
set_input_delay {*}$core_edge -max $scan_outside [get_ports scan_in*]
set_input_delay {*}$core_edge -min 0 [get_ports scan_in*]
set_output_delay {*}$core_edge -max $scan_outside [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out*]

# Scan enable
# In the shift mode scan_en is free and timed at the 200 MHz shift clock with
# the scan ports' 40% outside. That covers the shift-to-capture and
# capture-to-shift transitions into every flop and clock gate of the top and
# of the 14 tiles. The layout mode times its tree at the functional period
# with no outside share, which is stricter, and the functional mode holds it
# at 0.
if {$mode eq "shift"} {
  set_input_delay {*}$core_edge -max $scan_outside [get_ports scan_en]
  set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
} elseif {$mode eq "flow"} {
  set_input_delay {*}$core_edge -max 0 [get_ports scan_en]
  set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
}

# Resets

# core_rst_n and cfg_rst_n are asserted asynchronously and reach only the
# clear pins of their two-stage synchronizers. Bound the wire to one core
# period, and check no hold, because the synchronizers time the release.
set raw_resets [get_ports {core_rst_n cfg_rst_n}]
set_max_delay -ignore_clock_latency 769 -from $raw_resets
set_false_path -hold -from $raw_resets
