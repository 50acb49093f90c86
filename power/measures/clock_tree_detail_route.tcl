# Detailed routing of a clock tree variant

set stage_corners {slow fast}
set ::clock_tree_built 1
source flow/open.tcl
source flow/settings/back_end.tcl
source flow/settings/$::env(LEVEL)_back_end.tcl
source tools/hold_options.tcl
set_routing_layers -signal $bottom_routing_layer-$max_routing_layer \
  -clock $clock_bottom_layer-$max_routing_layer

# Route at four threads
# The router's result depends on the thread count, so every variant and the
# baseline are routed at the same count, which differs from the flow's.
set route_threads 4
set_thread_count $route_threads

# Route on the tracks
detailed_route -output_drc $build_dir/reports/route_drc.rpt \
  -bottom_routing_layer $bottom_routing_layer -top_routing_layer $max_routing_layer -verbose 1

# Pad hold on extracted wires and route the padding
if {$post_route_hold} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/5_2_route_eco.spef
  read_spef $build_dir/5_2_route_eco.spef
  read_sdc $::env(SDC_FILE)
  set_global_routing_layer_adjustment $bottom_routing_layer-$max_routing_layer $layer_adjustment
  global_route -start_incremental
  repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_tool_options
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

write_def $::env(STAGE_OUTPUT).def
write_db $::env(STAGE_OUTPUT).odb
