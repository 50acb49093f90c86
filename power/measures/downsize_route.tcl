# Resize, legalize and reroute a routed copy

source power/measures/vt_session.tcl
source flow/settings/back_end.tcl
source flow/settings/${level}_back_end.tcl
set started [clock seconds]
set_routing_layers -signal $bottom_routing_layer-$max_routing_layer \
  -clock $clock_bottom_layer-$max_routing_layer
set_global_routing_layer_adjustment $bottom_routing_layer-$max_routing_layer $layer_adjustment
set_thread_count [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 2}]

# Read the resizes
set resize_file $::env(RESIZE_FILE)
if {![file readable $resize_file]} {
  fail "cannot read the resize list $resize_file"
}
set resizes {}
set stream [open $resize_file]
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 3} {
    fail "unreadable line '$line' in $resize_file"
  }
  lappend resizes $fields
}
close $stream
if {[llength $resizes] == 0} {
  fail "$resize_file lists no resizes"
}

# Note every cell's place
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

# Resize within an incremental routing session
remove_fillers
global_route -start_incremental
set touched [dict create]
foreach resize $resizes {
  lassign $resize name from to
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name"
  }
  if {[[$inst getMaster] getName] ne $from} {
    fail "$name is [[$inst getMaster] getName], not $from"
  }
  replace_cell $name $to
}
puts "Resized [llength $resizes] cells"

# Legalize, then list the cells that moved
detailed_placement
check_placement
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name]
      && [dict get $start_places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    lappend moved $name
  }
}
puts "Legalization moved [llength $moved] cells"

# Route the nets of every resized or moved cell
foreach name [concat [lmap resize $resizes {lindex $resize 0}] $moved] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] 1
    }
  }
}

# Route also the nets that pass over a resized flop
# A smaller scan flop has its pins and blockages elsewhere, so a held wire
# above it would short or crowd the new pins.
if {[info exists ::env(FLOPS)] && $::env(FLOPS)} {
  set boxes {}
  foreach resize $resizes {
    lassign $resize name from to
    if {[string match SDF* $to]} {
      set box [[$block findInst $name] getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set over 0
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || [dict exists $touched [$net getName]]
        || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    set hit 0
    while {!$hit && [$iterator next $shape]} {
      if {[$shape isVia]} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      if {$layer ni {M1 M2}} {
        continue
      }
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {[$shape xMax] >= $x0 && [$shape xMin] <= $x1 && [$shape yMax] >= $y0 && [$shape yMin] <= $y1} {
          set hit 1
          break
        }
      }
    }
    if {$hit} {
      dict set touched [$net getName] 1
      incr over
    }
  }
  puts "Routing also $over nets over [llength $boxes] resized flops"
}

# Shapes of a net's wire, for the check that other nets keep theirs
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

# Hold every other routed net as a special net while the touched ones are
# routed, because the router would otherwise move plain neighbours to clear
# its own violations. Nets on a non-default rule stay plain, so that the
# router keeps their wider spacing.
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set kept_wires [dict create]
set held {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  dict set kept_wires [$net getName] [wire_shapes $wire]
  if {[$net getNonDefaultRule] eq "NULL"} {
    $net setSpecial
    lappend held $net
  }
}
puts "Routing [dict size $touched] nets, holding [llength $held] of [dict size $kept_wires] routed nets"
global_route -end_incremental -congestion_report_file $build_dir/congestion.rpt
detailed_route -output_drc $build_dir/route_drc.rpt \
  -bottom_routing_layer $bottom_routing_layer -top_routing_layer $max_routing_layer -verbose 1
foreach net $held {
  $net clearSpecial
}
set held_names [dict create]
foreach net $held {
  dict set held_names [$net getName] 1
}
set changed {}
dict for {name shapes} $kept_wires {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL" || [wire_shapes $wire] ne $shapes} {
    lappend changed $name
  }
}
foreach name $changed {
  if {[dict exists $held_names $name]} {
    fail "the wires of held net $name changed"
  }
}

# Leave out the resizes that pushed a clock wire aside
# Only the plain nets on a non-default rule, the clock tree's, can move. A
# moved clock wire changes the frozen skew, so the resizes whose new wires
# run within a micron of one, on its layer or the next, go back, and the
# shorter list is routed again in the next round.
if {[llength $changed] > 0} {
  set tech [ord::get_db_tech]
  set pitch [$block getDbUnitsPerMicron]
  set moved_grid [dict create]
  foreach name $changed {
    set boxes [wire_boxes [$block findNet $name]]
    foreach shape [dict get $kept_wires $name] {
      lassign $shape layer_name x0 y0 x1 y1
      set layer [$tech findLayer $layer_name]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > 0} {
        lappend boxes [list [$layer getRoutingLevel] $x0 $y0 $x1 $y1]
      }
    }
    foreach box $boxes {
      lassign $box level x0 y0 x1 y1
      for {set i [expr {$x0 / $pitch - 1}]} {$i <= $x1 / $pitch + 1} {incr i} {
        for {set j [expr {$y0 / $pitch - 1}]} {$j <= $y1 / $pitch + 1} {incr j} {
          foreach near [list [expr {$level - 1}] $level [expr {$level + 1}]] {
            dict set moved_grid "$near,$i,$j" 1
          }
        }
      }
    }
  }
  set stream [open [file join $build_dir retry.tsv] w]
  set left_out 0
  foreach resize $resizes {
    set near 0
    foreach iterm [[$block findInst [lindex $resize 0]] getITerms] {
      set net [$iterm getNet]
      if {$near || $net eq "NULL" || ![dict exists $touched [$net getName]]} {
        continue
      }
      foreach box [wire_boxes $net] {
        lassign $box level x0 y0 x1 y1
        for {set i [expr {$x0 / $pitch}]} {!$near && $i <= $x1 / $pitch} {incr i} {
          for {set j [expr {$y0 / $pitch}]} {!$near && $j <= $y1 / $pitch} {incr j} {
            set near [dict exists $moved_grid "$level,$i,$j"]
          }
        }
      }
    }
    if {$near} {
      incr left_out
    } else {
      puts $stream [join $resize \t]
    }
  }
  close $stream
  if {$left_out == 0} {
    fail "clock nets moved and no resize runs beside them: [lrange $changed 0 9]"
  }
  write_rows [list [list route retry 1] [list route left_out $left_out] \
    [list route seconds [expr {[clock seconds] - $started}]]] [file join $build_dir route.figures.tsv]
  puts "ROUTE retry: [llength $changed] clock nets moved ([lrange $changed 0 4]), leaving out $left_out resizes"
  exit 0
}
puts "Kept the wires of [dict size $kept_wires] other nets"

# Fill the rows and check the rules
filler_placement $filler_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement
drt::check_drc -output_file $build_dir/final_drc.rpt
set stream [open $build_dir/final_drc.rpt]
set violations [regexp -all -line {violation type} [read $stream]]
close $stream
puts "Rule violations: $violations"

# Save, then extract the wires as the flow's final stage does
write_db [file join $build_dir 6_final.odb]
write_def [file join $build_dir 6_final.def]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [file join $build_dir 6_final.spef]
write_rows [list [list route nets [dict size $touched]] [list route moved [llength $moved]] \
  [list route violations $violations] [list route seconds [expr {[clock seconds] - $started}]]] \
  [file join $build_dir route.figures.tsv]
puts "ROUTE nets [dict size $touched] moved [llength $moved] violations $violations"
