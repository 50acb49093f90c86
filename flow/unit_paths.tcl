# Worst path of each unit

# Time the placed or routed design
# A stage after the tree is timed with propagated clocks, a routed one with
# the flow's extraction and a placed one with the placement's wire estimate.
set routed [expr {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""}]
set ::clock_tree_built $routed
source flow/open.tcl
if {$routed} {
  read_spef $::env(SPEF_FILE)
  # Count the port budgets again from the extracted clock arrival
  read_sdc $::env(SDC_FILE)
} else {
  estimate_parasitics -placement
}

# Name the groups of each level
# Each group is a list of -from, -through and -to patterns, which match
# register pins, ports or macro pins.
proc register_pins {pattern} {
  return [get_pins -quiet -hierarchical $pattern]
}
proc sram_outputs {} {
  set srams [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*"]
  return [get_pins -quiet -of_objects $srams -filter "direction == output"]
}
if {$top_level} {
  set groups [list \
    "SRAM read" [list -through [sram_outputs]] \
    "stream output send_entry to m_axis_tdata" [list -from [register_pins u_stream_out.send_entry*/CLK] -to [get_ports m_axis_tdata*]] \
    "stream output to its other ports" [list -to [get_ports {m_axis_tvalid m_axis_tlast s_axis_tready}]] \
    "m_axis_tready to beats_reserved" [list -from [get_ports m_axis_tready] -to [register_pins u_stream_out.beats_reserved*/D]] \
    "m_axis_tready to any register" [list -from [get_ports m_axis_tready]] \
    "stream input" [list -from [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast}]] \
    "AXI4-Lite inputs" [list -from [get_ports -filter "direction == input" s_axil_*]] \
    "AXI4-Lite outputs" [list -to [get_ports -filter "direction == output" s_axil_*]] \
    "cfg_clk divider" [list -to [register_pins u_clock_reset.cfg_divided*/D]] \
    "cfg_phase" [list -from [get_ports cfg_phase]] \
    "sequencer" [list -to [register_pins u_sequencer.*/D]] \
    "collector" [list -to [register_pins u_collector.*/D]] \
    "control registers" [list -to [register_pins u_control_regs.*/D]] \
    "bundle to the tiles" [list -to [get_pins -quiet -hierarchical *_tile/bc_in_*]] \
    "results from the tiles" [list -from [get_pins -quiet -hierarchical *_tile/rc_out_*]] \
  ]
} else {
  set groups [list \
    "add stage 0, register file read" [list -to [register_pins u_add.s0_*/D]] \
    "add stage 1, alignment" [list -to [register_pins u_add.s1_*/D]] \
    "add stage 2" [list -to [register_pins u_add.s2_*/D]] \
    "add stage 3, sum" [list -to [register_pins u_add.s3_*/D]] \
    "add stage 4, count" [list -to [register_pins u_add.s4_*/D]] \
    "add stage 5, normalize" [list -to [register_pins u_add.s5_*/D]] \
    "add write" [list -to [register_pins u_add.wr_*/D]] \
    "multiplier accumulate" [list -to [register_pins {u_multiplier.acc_*/D u_multiplier.chunk_carry*/D}]] \
    "multiplier operands" [list -to [register_pins {u_multiplier.x_*/D u_multiplier.y_*/D u_multiplier.minus_*/D u_multiplier.plus_*/D}]] \
    "multiplier sum and round" [list -to [register_pins {u_multiplier.sum_*/D u_multiplier.round_*/D u_multiplier.wr_*/D u_multiplier.sticky*/D}]] \
    "register file write" [list -to [register_pins u_regfile.*/D]] \
    "seed" [list -to [register_pins u_seed.*/D]] \
    "broadcast feedthrough in" [list -from [get_ports bc_in_*]] \
    "broadcast feedthrough out" [list -to [get_ports bc_out_*]] \
    "result chain in" [list -from [get_ports rc_in_*]] \
    "result chain out" [list -to [get_ports rc_out_*]] \
  ]
}

# Report each group
puts [format "%-44s %9s  %s" "Unit" "Slack ps" "Path"]
foreach {name options} $groups {
  set empty 0
  foreach {option objects} $options {
    if {[llength $objects] == 0} {
      set empty 1
    }
  }
  if {$empty} {
    puts [format "%-44s %9s  %s" $name "-" "no pins match"]
    continue
  }
  set paths [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 {*}$options]
  if {[llength $paths] == 0} {
    puts [format "%-44s %9s  %s" $name "-" "no timed path"]
    continue
  }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "%-44s %9.1f  %s -> %s" $name [get_property $path slack] $start $end]
}
