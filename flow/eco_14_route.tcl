# New connections of a metal-only change

source flow/settings/common.tcl
source flow/settings/back_end.tcl
set build_dir $::env(BUILD_DIR)

# Read the routing task, in which every old wire stands
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs [list $::env(TILE_LEF)]] {
  read_lef $lef
}
read_def $::env(ROUTE_TASK_DEF)
set block [ord::get_db_block]

# Keep the new wires below the held layers
set top_layer $::env(ECO_TOP_LAYER)
set_routing_layers -signal $bottom_routing_layer-$top_layer -clock $bottom_routing_layer-$top_layer
set_thread_count $route_threads

# Hold every wire of the task as it stands
# The router moves plain neighbours to clear its own violations, but leaves
# the wires of special nets alone, so every net with wire is made special and
# only the nets without wire are routed.
set route_file [open $::env(ROUTE_NETS)]
set route_nets [dict create]
foreach name [split [string trim [read $route_file]] "\n"] {
  dict set route_nets $name 1
}
close $route_file
set unrouted 0
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    $net setSpecial
    incr held
  } elseif {[dict exists $route_nets [$net getName]]} {
    incr unrouted
  } else {
    $net setSpecial
  }
}
if {$unrouted != [dict size $route_nets]} {
  error "the task lists [dict size $route_nets] nets to route, but $unrouted of them are there without wire"
}
puts "Nets to route: $unrouted, nets held: $held"
global_route -allow_congestion -congestion_report_file $build_dir/reports/eco_congestion.rpt
detailed_route -output_drc $build_dir/reports/eco_route_drc.rpt \
  -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_layer \
  -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1

# Release the held nets, so that the task's DEF lists every net as before
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" || [$net getSigType] eq "SIGNAL" || [$net getSigType] eq "CLOCK"} {
    if {[$net getSWires] eq ""} {
      $net clearSpecial
    }
  }
}
write_def $::env(ROUTED_TASK_DEF)
