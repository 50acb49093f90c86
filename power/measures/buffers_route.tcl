# Reroute after buffer removal

set stage_corners {slow fast}
set ::clock_tree_built 1
source flow/open.tcl
source flow/settings/back_end.tcl
source flow/settings/$::env(LEVEL)_back_end.tcl
source power/measures/buffers_session.tcl
set out_dir $::env(BUFFERS_DIR)
file mkdir $out_dir/reports
set block [ord::get_db_block]
read_spef [require_file $::env(BUFFERS_SPEF)]
read_sdc $::env(SDC_FILE)
set_routing_layers -signal $bottom_routing_layer-$max_routing_layer \
  -clock $clock_bottom_layer-$max_routing_layer
set_global_routing_layer_adjustment $bottom_routing_layer-$max_routing_layer $layer_adjustment
progress "loaded $::env(STAGE_INPUT) for routing"

# Take the units out inside an incremental route
global_route -start_incremental
set join_wires [expr {[info exists ::env(BUFFERS_JOIN_WIRES)] && $::env(BUFFERS_JOIN_WIRES)}]
lassign [apply_removals $::env(BUFFERS_TRIALS) $join_wires] removed changed emptied unit_nets
set stream [open $out_dir/removed_nets.txt w]
puts $stream [join $emptied "\n"]
close $stream
set stream [open $out_dir/removed_cells.txt w]
puts $stream [join $removed "\n"]
close $stream
set stream [open $out_dir/unit_nets.tsv w]
dict for {unit nets} $unit_nets {
  puts $stream "$unit\t[lindex $nets 0]\t[join [lindex $nets 1] ,]"
}
close $stream

# Hold every other routed net while the changed ones are routed
# The router may move plain neighbours to clear its own violations, but it
# leaves special nets alone. Nets on a non-default rule stay plain, because
# the router keeps their wider spacing only from wires it may move.
proc wire_print {wire} {
  set box [$wire getBBox]
  return [list [$wire getLength] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set given [dict create]
foreach name $changed {
  set net [$block findNet $name]
  if {!$join_wires && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set given $name 1
}
set prints [dict create]
set held {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial] || [dict exists $given [$net getName]]} {
    continue
  }
  dict set prints [$net getName] [wire_print $wire]
  if {[$net getNonDefaultRule] eq "NULL"} {
    $net setSpecial
    lappend held $net
  }
}
progress "routing [dict size $given] nets, holding [llength $held] of [dict size $prints] routed nets"

global_route -end_incremental -congestion_report_file $out_dir/reports/congestion.rpt
detailed_route -output_drc $out_dir/reports/route_drc.rpt \
  -bottom_routing_layer $bottom_routing_layer -top_routing_layer $max_routing_layer -verbose 1
foreach net $held {
  $net clearSpecial
}

# Check that no other wire moved
set moved {}
dict for {name print} $prints {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL" || [wire_print $wire] ne $print} {
    lappend moved $name
  }
}
if {[llength $moved] > 0} {
  error "buffers: wires changed outside the removal: [lrange $moved 0 19]"
}
set open_nets {}
foreach name $changed {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    lappend open_nets $name
  }
}
if {[llength $open_nets] > 0} {
  error "buffers: [llength $open_nets] changed nets have no wire: [lrange $open_nets 0 9]"
}
progress "routed [dict size $given] nets and kept the wires of [dict size $prints] others"

# Check for opens
# A joined wire that the router failed to close leaves an open or a dead end.
set wiring_faults [check_wiring]
if {$wiring_faults > 0} {
  error "buffers: the wiring has $wiring_faults opens or dead ends after routing"
}

# Fill the gaps and join the fillers to the supplies
filler_placement $filler_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

# Check the rules
check_antennas
drt::check_drc -output_file $out_dir/reports/final_drc.rpt
set stream [open $out_dir/reports/final_drc.rpt]
set violations [regexp -all -line {violation type} [read $stream]]
close $stream
progress "rule violations: $violations"
set stream [open $out_dir/route_summary.tsv w]
puts $stream "removed_cells\t[llength $removed]\nrouted_nets\t[dict size $given]\nheld_nets\t[llength $held]"
puts $stream "rule_violations\t$violations\nwiring_faults\t$wiring_faults\njoined_wires\t$join_wires"
close $stream

# Save before extraction, which drops the router's patches
write_def $out_dir/6_final.def
write_db $out_dir/6_final.odb
write_verilog $out_dir/6_final.v

# Extract the wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/6_final.spef
progress "wrote $out_dir/6_final.spef"
