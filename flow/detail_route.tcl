# Detailed routing

set stage_corners {slow fast}
set ::clock_tree_built 1
source flow/open.tcl
source flow/settings/back_end.tcl
foreach settings_file [level_settings _back_end] {
  source $settings_file
}
source tools/hold_options.tcl
set_routing_layers -signal $bottom_routing_layer-$max_routing_layer \
  -clock $clock_bottom_layer-$max_routing_layer
set_thread_count $route_threads

# Route on the tracks
# The thread count is pinned, because the router's result depends on it.
detailed_route -output_drc $build_dir/reports/route_drc.rpt \
  -bottom_routing_layer $bottom_routing_layer -top_routing_layer $max_routing_layer -verbose 1

# Pad hold on extracted wires and route the padding
# The router's patches are lost to the extraction, so the whole design is
# routed again around the new buffers before it is saved.
if {$post_route_hold} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/5_2_route_eco.spef
  read_spef $build_dir/5_2_route_eco.spef
  read_sdc $::env(SDC_FILE)
  set_global_routing_layer_adjustment $bottom_routing_layer-$max_routing_layer $layer_adjustment
  global_route -start_incremental
  repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_tool_options

  # Pad the input ports' registers again, because the repairs since the tree
  # take back part of the padding that the tree stage gave them
  if {$port_hold_margin > 0} {
    source flow/port_hold.tcl
    pad_port_hold $port_hold_margin -global_routing hold_port_routed
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $build_dir/reports/route_drc.rpt \
    -bottom_routing_layer $bottom_routing_layer -top_routing_layer $max_routing_layer -verbose 1
}

# Count what the router left
set report [open $build_dir/reports/route_drc.rpt]
set violations [regexp -all -line {violation type} [read $report]]
close $report
puts "Router violations: $violations"

# Save before extraction, which drops the router's patches
write_def $::env(STAGE_OUTPUT).def
write_db $::env(STAGE_OUTPUT).odb

# Report the extracted design
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_2_detail_route.spef
read_spef $build_dir/5_2_detail_route.spef
read_sdc $::env(SDC_FILE)
source flow/stage_report.tcl
