# Functional ECO on a routed database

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
set_thread_count $route_threads
set block [ord::get_db_block]

# Time the start on its own extracted wires
read_spef $::env(START_SPEF)
read_sdc $::env(SDC_FILE)
puts "Before the ECO"
report_worst_slack -max
report_worst_slack -min

# Note where every cell stands
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getWidth]]
}

# Apply the edits
remove_fillers
global_route -start_incremental
source $::env(ECO_EDITS)
puts "Added [llength $eco_added_cells] cells and removed [llength $eco_removed_cells]"

# Lock every cell that was there before
# Only the new cells may move, and the fillers come back at the end.
set start_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend start_cells $inst
  }
}
puts "Locked [llength $start_cells] cells"

# Place each new cell at the middle of the placed pins it joins
# A second pass lets cells that join only new cells follow the first ones.
set new_cells {}
foreach name $eco_added_cells {
  lappend new_cells [$block findInst $name]
}
foreach pass {1 2} {
  foreach inst $new_cells {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} {
          continue
        }
        set box [$other_inst getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
      $inst setPlacementStatus PLACED
    }
  }
}

foreach inst $new_cells {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "new cell [$inst getName] joins no placed cell"
  }
}
detailed_placement
check_placement

# Unlock the start
foreach inst $start_cells {
  $inst setPlacementStatus PLACED
}

# Shapes of a routed wire, each a layer or via name and a box
proc wire_shapes {wire} {
  set shapes {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {![$shape isVia]} {
      set name [[$shape getTechLayer] getName]
    } elseif {[$shape getTechVia] ne "NULL"} {
      set name [[$shape getTechVia] getName]
    } else {
      set name [[$shape getVia] getName]
    }
    lappend shapes [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
  return $shapes
}

# Route the given nets anew, and no other
# The router moves plain neighbours to clear its own violations, even with
# FIXED wires or dont_touch, but leaves the wires of special nets as they are.
# So every other routed net is held as a special net while the given ones
# are routed. The wires stay on their nets, since a wire that a script
# attaches again is taken as given and left out of later antenna repair.
# Nets on a non-default rule stay plain, because the router keeps their wider
# spacing only from wires that it may move. The route fails if any net
# outside the given ones has a wire that changed.
proc route_only {names} {
  global block build_dir bottom_routing_layer max_routing_layer
  set given [dict create]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "no net $name"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set given $name 1
  }
  set start_wires [dict create]
  set held_nets {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || [dict exists $given [$net getName]]} {
      continue
    }
    dict set start_wires [$net getName] [wire_shapes $wire]
    if {[$net getNonDefaultRule] eq "NULL"} {
      $net setSpecial
      lappend held_nets $net
    }
  }
  puts "Routing [dict size $given] nets, holding [llength $held_nets] of [dict size $start_wires] routed nets"

  global_route -end_incremental -congestion_report_file $build_dir/reports/eco_congestion.rpt
  detailed_route -output_drc $build_dir/reports/eco_route_drc.rpt \
    -bottom_routing_layer $bottom_routing_layer -top_routing_layer $max_routing_layer -verbose 1

  foreach net $held_nets {
    $net clearSpecial
  }
  set moved {}
  dict for {name shapes} $start_wires {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL" || [wire_shapes $wire] ne $shapes} {
      lappend moved $name
    }
  }
  if {[llength $moved] > 0} {
    error "wires changed outside the edit: [join $moved { }]"
  }
  puts "Kept the wires of [dict size $start_wires] nets outside the edit"
}

# Time the design on freshly extracted wires
proc time_extracted {label} {
  global build_dir platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/eco_route.spef
  read_spef $build_dir/eco_route.spef
  read_sdc $::env(SDC_FILE)
  puts $label
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -violators
}

# Route the nets whose pins changed
route_only $eco_touched_nets
time_extracted "After routing the edits"

# Repair where the edit broke timing
# Only cells that the repair adds or resizes move, and only their nets are
# routed again. Each repair acts only on the ends that miss. A broken slew or
# load limit stops the stage, because the router's limit repair rebuffers
# nets across the whole design.
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
set limit_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$limit_violations > 0} {
  error "the edit breaks $limit_violations slew or load limits"
}
if {$setup_slack < 0 || $hold_slack < $hold_margin} {
  puts [format "Repairing setup slack %.2f and hold slack %.2f" $setup_slack $hold_slack]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  if {$setup_slack < 0} {
    repair_timing -setup -setup_margin 0
  }
  if {$hold_slack < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_tool_options
  }

  set repaired_cells {}
  set repaired_nets [dict create]
  set kept_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend kept_cells $inst
      }
      continue
    }
    lappend repaired_cells $name
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set repaired_nets [$net getName] 1
      }
    }
  }
  puts "Repair added or resized [llength $repaired_cells] cells: [join $repaired_cells { }]"
  detailed_placement
  check_placement
  foreach inst $kept_cells {
    $inst setPlacementStatus PLACED
  }
  route_only [dict keys $repaired_nets]
  time_extracted "After the repair"
}

# Fill the rows and join the fillers to the supplies
filler_placement $filler_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

# Check the rules once more
check_antennas
drt::check_drc -output_file $build_dir/reports/final_drc.rpt
set report [open $build_dir/reports/final_drc.rpt]
set violations [regexp -all -line {violation type} [read $report]]
close $report
puts "Rule violations: $violations"

# Save before extraction, which drops the router's patches
write_def $::env(STAGE_OUTPUT).def
write_db $::env(STAGE_OUTPUT).odb
write_verilog $build_dir/6_final.v

# Extract the final wires and report the design
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef
read_sdc $::env(SDC_FILE)
source flow/stage_report.tcl
