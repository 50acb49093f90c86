# Global routing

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
set_global_routing_layer_adjustment $bottom_routing_layer-$max_routing_layer $layer_adjustment
set_wire_rc -clock -layer $clock_wire_layer

# Route on the grid, and stop on any overflow
global_route -congestion_report_file $build_dir/reports/congestion.rpt -verbose

# Time on the routes, with port budgets from the tree's mean arrival
estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
estimate_parasitics -global_routing
puts "Before repair"
report_worst_slack -max
report_worst_slack -min

# Repair on the routes and update them
# Limits were repaired after the tree. repair_design is left out here,
# because on routes it buffers every net into or over a tile against
# coupling, which no limit asks for, and those buffers overflow the channels.
global_route -start_incremental
repair_timing -setup -setup_margin $routed_setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_tool_options
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair.rpt

# Report the routed estimate
estimate_parasitics -global_routing
source flow/stage_report.tcl

write_def $::env(STAGE_OUTPUT).def
write_db $::env(STAGE_OUTPUT).odb
