# Resizes judged on rerouted wires

source power/measures/vt_session.tcl
set started [clock seconds]
record_baseline

# Read the resizes of the rerouted copy
proc read_resizes {file} {
  global block
  if {![file readable $file]} {
    fail "cannot read the resize list $file"
  }
  set resizes [dict create]
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 3} {
      fail "unreadable line '$line' in $file"
    }
    lassign $fields name from to
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "no instance $name in $::env(STAGE_INPUT)"
    }
    if {[[$inst getMaster] getName] ne $to} {
      fail "$name is [[$inst getMaster] getName] in $::env(STAGE_INPUT), not $to"
    }
    dict set resizes $name [list $from $to]
  }
  close $stream
  return $resizes
}
set resizes [read_resizes $::env(RESIZE_FILE)]
puts "Read [dict size $resizes] resizes"
foreach scene $setup_scenes {
  puts [format "Rerouted %s: setup %.2f ps" $scene [worst_slack -max -scene $scene]]
}
foreach scene $hold_scenes {
  puts [format "Rerouted %s: hold %.2f ps" $scene [worst_slack -min -scene $scene]]
}
flush stdout

# Resized cells on a path, or loading its nets
proc path_culprits {path} {
  global resizes
  set culprits {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set net [get_nets -quiet -of_objects $pin]
    set cells [get_cells -of_objects $pin]
    if {[llength $net] > 0} {
      lappend cells {*}[get_cells -quiet -of_objects [get_pins -quiet -of_objects $net]]
    }
    foreach cell $cells {
      set name [get_full_name $cell]
      if {[dict exists $resizes $name]} {
        lappend culprits $name
      }
    }
  }
  return $culprits
}

# Resized drivers of a pin's net and of that driver's inputs
proc limit_culprits {pin_name} {
  global resizes
  set culprits {}
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] == 0} {
    return {}
  }
  set frontier [list $pin]
  foreach level {1 2} {
    set next {}
    foreach pin $frontier {
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] == 0} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set cell [get_cells -of_objects $driver]
        set name [get_full_name $cell]
        if {[dict exists $resizes $name]} {
          lappend culprits $name
        }
        lappend next {*}[get_pins -quiet -of_objects $cell -filter "direction == input"]
      }
    }
    set frontier $next
  }
  return $culprits
}

# Index the rerouted wires by routing layer and on a grid
# Each entry names the resized cells whose nets have a wire there.
set grid_pitch [expr {[$block getDbUnitsPerMicron]}]
set rerouted_grid [dict create]
dict for {name masters} $resizes {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    foreach box [wire_boxes $net] {
      lassign $box level x0 y0 x1 y1
      for {set i [expr {$x0 / $grid_pitch}]} {$i <= $x1 / $grid_pitch} {incr i} {
        for {set j [expr {$y0 / $grid_pitch}]} {$j <= $y1 / $grid_pitch} {incr j} {
          dict lappend rerouted_grid "$level,$i,$j" $name
        }
      }
    }
  }
}
puts "Indexed the wires of [dict size $resizes] resized cells in [dict size $rerouted_grid] grid squares"

# Nets of the clock paths that reach a register pin, back to the clock port
proc clock_nets_to {inst_name pin_name} {
  global block clock_network_cells
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    return {}
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return {}
  }
  set nets {}
  set frontier [list [$iterm getNet]]
  while {[llength $frontier] > 0} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    if {[$net getName] in $nets} {
      continue
    }
    lappend nets [$net getName]
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} {
        continue
      }
      foreach input [[$other getInst] getITerms] {
        set input_net [$input getNet]
        if {![$input isInputSignal] || $input_net eq "NULL"} {
          continue
        }
        foreach source [$input_net getITerms] {
          if {[$source isOutputSignal] && [dict exists $clock_network_cells [[$source getInst] getName]]} {
            lappend frontier $input_net
          }
        }
      }
    }
  }
  return $nets
}

# Resized cells whose rerouted wires run within a reach of a path's wires
# A rerouted wire changes the coupling of its neighbours, so a path can move
# with no resized cell on it. The path's nets here include the clock nets
# of its start and end registers, and wires one layer up or down count.
proc neighbour_culprits {path reach_um} {
  global block rerouted_grid grid_pitch resizes
  set reach [expr {round($reach_um * [$block getDbUnitsPerMicron])}]
  set nets {}
  foreach point [get_property $path points] {
    foreach net [get_nets -quiet -of_objects [get_property $point pin]] {
      lappend nets [get_full_name $net]
    }
  }
  foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] == 0} {
      continue
    }
    foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock"] {
      lappend nets {*}[clock_nets_to [get_full_name $cell] [get_property $clock_pin lib_pin_name]]
    }
  }
  set culprits [dict create]
  foreach net_name [lsort -unique $nets] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      continue
    }
    foreach box [wire_boxes $net] {
      lassign $box level x0 y0 x1 y1
      for {set i [expr {($x0 - $reach) / $grid_pitch}]} {$i <= ($x1 + $reach) / $grid_pitch} {incr i} {
        for {set j [expr {($y0 - $reach) / $grid_pitch}]} {$j <= ($y1 + $reach) / $grid_pitch} {incr j} {
          foreach near_level [list [expr {$level - 1}] $level [expr {$level + 1}]] {
            if {[dict exists $rerouted_grid "$near_level,$i,$j"]} {
              foreach name [dict get $rerouted_grid "$near_level,$i,$j"] {
                if {[dict exists $resizes $name]} {
                  dict set culprits $name 1
                }
              }
            }
          }
        }
      }
    }
  }
  return [dict keys $culprits]
}

# Every resized cell that a broken rule points to: those on the path, else
# those whose wires run nearest to it
proc path_or_neighbour_culprits {path} {
  set culprits [path_culprits $path]
  foreach reach {0.5 2 8} {
    if {[llength $culprits] > 0} {
      break
    }
    set culprits [neighbour_culprits $path $reach]
  }
  return $culprits
}

proc all_culprits {} {
  global baseline setup_scenes hold_scenes
  set culprits {}
  foreach scene $setup_scenes {
    dict for {end slack} [ends_below $scene max [setup_limit $scene]] {
      foreach path [find_timing_paths -to [end_object $end] -scenes $scene -path_delay max] {
        lappend culprits {*}[path_or_neighbour_culprits $path]
      }
    }
  }
  foreach scene $hold_scenes {
    dict for {end slack} [ends_below $scene min [hold_limit $scene]] {
      foreach path [find_timing_paths -to [end_object $end] -scenes $scene -path_delay min] {
        lappend culprits {*}[path_or_neighbour_culprits $path]
      }
    }
  }
  foreach pin [limit_violators] {
    if {$pin ni [dict get $baseline limits]} {
      lappend culprits {*}[limit_culprits $pin]
    }
  }
  return [lsort -unique $culprits]
}

# Take back the culprits of every broken rule once
# A cell taken back here keeps the wires that the rerouted copy gave its
# smaller master, so timing it again would blame innocent cells. The shorter
# list is routed afresh and checked again instead.
set taken_back {}
set reason [rule_breaks]
if {$reason ne ""} {
  set culprits [all_culprits]
  if {[llength $culprits] == 0} {
    fail "a rule breaks and no resized cell is on its paths or near them: $reason"
  }
  foreach name $culprits {
    replace_cell $name [lindex [dict get $resizes $name] 0]
    dict unset resizes $name
    lappend taken_back $name
  }
  puts "Took back [llength $culprits] cells: $reason"
}
puts "CHECK kept [dict size $resizes] resizes, took back [llength $taken_back]"

# Write the list that holds on rerouted wires, sorted as the resize list
set stream [open [file join $build_dir resizes.tsv] w]
foreach name [lsort [dict keys $resizes]] {
  puts $stream [join [list $name {*}[dict get $resizes $name]] \t]
}
close $stream
write_rows [list [list check taken_back [llength $taken_back]] [list check kept [dict size $resizes]] \
  [list check seconds [expr {[clock seconds] - $started}]]] [file join $build_dir check.figures.tsv]
