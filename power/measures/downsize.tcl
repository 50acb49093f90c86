# Downsizing on a routed copy

source power/measures/vt_session.tcl
source flow/settings/back_end.tcl
set started [clock seconds]

# Guards for the wires that the resized cells' nets get when routed again
# The start's wires time the choice, and a reroute beside held nets comes out
# a few ps slower. So no end may newly fall within the setup guard of the
# floor, and an end that starts there may not lose slack. Cells that drive
# more than the fanout bound stay, and so do cells near the paths of the hold
# ends already under the margin.
set setup_guard [expr {[info exists ::env(SETUP_GUARD)] ? $::env(SETUP_GUARD) : 0.0}]
set fanout_bound [expr {[info exists ::env(FANOUT_BOUND)] ? $::env(FANOUT_BOUND) : 1000000}]
set hold_reach [expr {[info exists ::env(HOLD_REACH)] ? $::env(HOLD_REACH) : -1}]
puts "Guards: setup $setup_guard ps, fanout $fanout_bound, hold reach $hold_reach um"

# Barred masters of synthesis and of the flow's repair
# Scan flops stay as they are unless FLOPS is set, because synthesis bars
# them and only the scan swap places them. The flow itself allows SDFH.
set barred_masters [concat {*x1p*_ASAP7* *xp*_ASAP7* ICG*} $dont_use_cells]
if {!$::env(FLOPS)} {
  lappend barred_masters SDF*
}
proc is_barred {name} {
  global barred_masters
  foreach pattern $barred_masters {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Group the library's cells by function, threshold and pins
# A cell's family is its name without the drive, such as BUF in BUFx6f.
set lib_cell_area [dict create]
set families [dict create]
set family_of [dict create]
foreach lib_cell [get_lib_cells */*_ASAP7_75t_*] {
  set name [get_name $lib_cell]
  if {[dict exists $lib_cell_area $name]} {
    continue
  }
  dict set lib_cell_area $name [get_property $lib_cell area]
  if {![regexp {^(.+?)x[0-9p]+f?_ASAP7_75t_(R|L|SL)$} $name -> family tag]} {
    continue
  }
  set signature {}
  foreach pin [lsort -command {apply {{a b} {string compare [get_name $a] [get_name $b]}}} \
      [get_lib_pins -of_objects $lib_cell]] {
    lappend signature [get_name $pin] [get_property $pin direction] [get_property $pin function]
  }
  set key [list $family $tag $signature]
  dict lappend families $key $name
  dict set family_of $name $key
}

# Smaller masters of the same family that may be chosen, largest first
proc smaller_masters {master} {
  global families family_of lib_cell_area
  if {![dict exists $family_of $master]} {
    return {}
  }
  set area [dict get $lib_cell_area $master]
  set smaller {}
  foreach name [dict get $families [dict get $family_of $master]] {
    if {$name ne $master && [dict get $lib_cell_area $name] < $area - 1e-6 && ![is_barred $name]} {
      lappend smaller [list $name [dict get $lib_cell_area $name]]
    }
  }
  return [lmap entry [lsort -real -decreasing -index 1 $smaller] {lindex $entry 0}]
}

# Collect the cells with a smaller master
# Clock tree cells, clock gates and hold buffers stay, because they belong to
# other measures. Each candidate names its next smaller master.
proc downsize_candidates {names} {
  global block hold_buffer_pattern
  set candidates {}
  global fanout_bound protected_boxes
  set left [dict create clock 0 hold_buffer 0 dont_touch 0 no_smaller 0 fanout 0 near_hold 0]
  foreach name $names {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {[drives_clock $inst]} {
      dict incr left clock
      continue
    }
    if {[string match $hold_buffer_pattern $name]} {
      dict incr left hold_buffer
      continue
    }
    if {[$inst isDoNotTouch]} {
      dict incr left dont_touch
      continue
    }
    set smaller [smaller_masters $master]
    if {[llength $smaller] == 0} {
      dict incr left no_smaller
      continue
    }
    if {[output_fanout $inst] > $fanout_bound} {
      dict incr left fanout
      continue
    }
    if {[near_boxes [$inst getBBox] $protected_boxes]} {
      dict incr left near_hold
      continue
    }
    lappend candidates [list $name $master [lindex $smaller 0] [cell_setup_slack $name]]
  }
  return [list [lsort -real -decreasing -index 3 $candidates] $left]
}

# A narrower cell keeps its lower left corner, so it stays inside its old
# footprint and overlaps nothing
proc resize_to {batch column} {
  foreach candidate $batch {
    replace_cell [lindex $candidate 0] [lindex $candidate $column]
  }
}

# Ends that fall into the setup guard, or lose slack inside it
proc guard_breaks {} {
  global setup_guard setup_floor setup_scenes guard_ends
  if {$setup_guard <= 0} {
    return ""
  }
  foreach scene $setup_scenes {
    set start [dict get $guard_ends $scene]
    dict for {end slack} [ends_below $scene max [expr {$setup_floor + $setup_guard}]] {
      if {![dict exists $start $end]} {
        return [format "%s setup end %s fell to %.2f, inside the guard" $scene $end $slack]
      }
      if {$slack < [dict get $start $end] - 0.01} {
        return [format "%s setup end %s lost slack inside the guard, %.2f from %.2f" \
          $scene $end $slack [dict get $start $end]]
      }
    }
  }
  return ""
}

proc try_batch {batch} {
  global accepted rejected checks
  resize_to $batch 2
  incr checks
  set reason [rule_breaks]
  if {$reason eq ""} {
    set reason [guard_breaks]
  }
  if {$reason eq ""} {
    lappend accepted {*}$batch
    return 1
  }
  resize_to $batch 1
  if {[llength $batch] == 1} {
    lappend rejected [list {*}[lindex $batch 0] $reason]
    puts "Kept [lindex $batch 0 0] ([lindex $batch 0 1]): $reason"
    return 0
  }
  set half [expr {[llength $batch] / 2}]
  try_batch [lrange $batch 0 $half-1]
  try_batch [lrange $batch $half end]
  return 0
}

proc downsize_pass {label candidates} {
  global accepted rejected checks started
  set accepted {}
  set rejected {}
  set checks 0
  set size 128
  set index 0
  set total [llength $candidates]
  while {$index < $total} {
    set batch [lrange $candidates $index [expr {$index + $size - 1}]]
    set clean [try_batch $batch]
    incr index [llength $batch]
    puts [format "%s: %d of %d tried, %d resized, %d kept, %d checks, slack %.1f ps, %d s" \
      $label $index $total [llength $accepted] [llength $rejected] $checks \
      [lindex $batch end 3] [expr {[clock seconds] - $started}]]
    flush stdout
    set size [expr {$clean ? min(512, 2 * $size) : max(16, $size / 4)}]
  }
  return [list $accepted $rejected]
}

proc output_fanout {inst} {
  set fanout 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set fanout [expr {max($fanout, [llength [[$iterm getNet] getITerms]] - 1)}]
    }
  }
  return $fanout
}

proc near_boxes {box boxes} {
  foreach other $boxes {
    lassign $other x0 y0 x1 y1
    if {[$box xMin] <= $x1 && [$box xMax] >= $x0 && [$box yMin] <= $y1 && [$box yMax] >= $y0} {
      return 1
    }
  }
  return 0
}

record_baseline
set guard_ends [dict create]
foreach scene $setup_scenes {
  dict set guard_ends $scene [ends_below $scene max [expr {$setup_floor + $setup_guard}]]
}

# Boxes around the nets of the hold paths under the margin, with the clock
# nets of their end registers
set protected_boxes {}
if {$hold_reach >= 0} {
  set reach [expr {round($hold_reach * [$block getDbUnitsPerMicron])}]
  set protected_nets {}
  foreach scene $hold_scenes {
    dict for {end slack} [dict get $baseline hold_ends $scene] {
      foreach path [find_timing_paths -to [end_object $end] -scenes $scene -path_delay min] {
        foreach point [get_property $path points] {
          lappend protected_nets {*}[get_nets -quiet -of_objects [get_property $point pin]]
        }
      }
      set end_cell [get_cells -quiet -of_objects [end_object $end]]
      lappend protected_nets {*}[get_nets -quiet -of_objects [get_pins -quiet -of_objects $end_cell -filter "is_clock"]]
    }
  }
  foreach net_name [lsort -unique [lmap net $protected_nets {get_full_name $net}]] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      continue
    }
    set box {}
    foreach iterm [$net getITerms] {
      set inst_box [[$iterm getInst] getBBox]
      lappend box [$inst_box xMin] [$inst_box yMin] [$inst_box xMax] [$inst_box yMax]
    }
    foreach bterm [$net getBTerms] {
      set term_box [$bterm getBBox]
      lappend box [$term_box xMin] [$term_box yMin] [$term_box xMax] [$term_box yMax]
    }
    set xs [lmap {a b c d} $box {list $a $c}]
    set ys [lmap {a b c d} $box {list $b $d}]
    set xs [concat {*}$xs]
    set ys [concat {*}$ys]
    lappend protected_boxes [list [expr {[tcl::mathfunc::min {*}$xs] - $reach}] [expr {[tcl::mathfunc::min {*}$ys] - $reach}] \
      [expr {[tcl::mathfunc::max {*}$xs] + $reach}] [expr {[tcl::mathfunc::max {*}$ys] + $reach}]]
  }
  puts "Protecting [llength $protected_boxes] nets of the hold paths under the margin"
}

set start_masters [dict create]
foreach inst [$block getInsts] {
  if {[is_logic [$inst getMaster]]} {
    dict set start_masters [$inst getName] [[$inst getMaster] getName]
  }
}

# Step the cells down one drive a pass, each pass taking on the cells that
# the one before resized
set names [dict keys $start_masters]
set pass 0
set all_rejected {}
while {[llength $names] > 0 && $pass < 8} {
  incr pass
  lassign [downsize_candidates $names] candidates left
  if {$pass == 1} {
    set first_left $left
  }
  puts "Pass $pass: [llength $candidates] candidates; left out: $left"
  lassign [downsize_pass "pass $pass" $candidates] accepted rejected
  lappend all_rejected {*}$rejected
  set names [lmap candidate $accepted {lindex $candidate 0}]
}

set reason [rule_breaks]
if {$reason eq ""} {
  set reason [guard_breaks]
}
puts "Final check: $reason"
if {$reason ne ""} {
  fail "the downsized design breaks a rule: $reason"
}

# List the resized cells with their start and end masters
set resized [dict create]
set area_saved 0.0
dict for {name master} $start_masters {
  set now [[[$block findInst $name] getMaster] getName]
  if {$now ne $master} {
    dict set resized $name [list $master $now]
    set area_saved [expr {$area_saved + [dict get $lib_cell_area $master] - [dict get $lib_cell_area $now]}]
  }
}
set stream [open [file join $build_dir resizes.tsv] w]
foreach name [lsort [dict keys $resized]] {
  puts $stream [join [list $name {*}[dict get $resized $name]] \t]
}
close $stream
set stream [open [file join $build_dir kept.tsv] w]
foreach candidate $all_rejected {
  puts $stream [join $candidate \t]
}
close $stream

# Count the resizes by family of the start master
set rows {}
set by_family [dict create]
dict for {name swap} $resized {
  regexp {^(.+?)x[0-9p]+f?_ASAP7} [lindex $swap 0] -> family
  dict incr by_family $family
}
dict for {family count} $by_family {
  lappend rows [list resized_family $family $count]
}
lappend rows [list resized cells [dict size $resized]] [list resized passes $pass]
lappend rows [list kept last_step [llength $all_rejected]]
dict for {reason count} $first_left {
  lappend rows [list left_out $reason $count]
}
lappend rows [list run seconds [expr {[clock seconds] - $started}]]
write_rows $rows [file join $build_dir downsize.figures.tsv]
foreach row $rows {
  puts "DOWNSIZE [join $row { }]"
}
puts [format "DOWNSIZE area_saved_um2 %.3f" $area_saved]

# Save the resized copy, timed later on the release's wires
write_db [file join $build_dir 6_final.odb]
write_def [file join $build_dir 6_final.def]
puts "Saved the resized copy in $build_dir after [expr {[clock seconds] - $started}] s"
