# Flop downsizing

set downsize_started [clock seconds]

# Count the flops of each master drive, all thresholds together
proc flop_drive_counts {} {
  set counts [dict create]
  foreach cell [all_registers -cells -edge_triggered] {
    set master [get_property $cell ref_name]
    dict incr counts [regsub {_ASAP7_75t_(R|L|SL)$} $master ""]
  }
  return [lsort -stride 2 -index 0 $counts]
}

proc is_dont_use {name} {
  global dont_use_cells
  foreach pattern $dont_use_cells {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Find the smallest master of the same family, threshold and pins
proc smallest_drive {master} {
  if {![regexp {^(.+?)x[0-9]+(?:p[0-9]+)?f?_ASAP7_75t_(R|L|SL)$} $master -> family tag]} {
    return $master
  }
  set lib_cell [lindex [get_lib_cells */$master] 0]
  set pins [lsort [lmap pin [get_lib_pins -of_objects $lib_cell] {get_name $pin}]]
  set best $master
  set best_area [get_property $lib_cell area]
  foreach other [get_lib_cells */${family}x*_ASAP7_75t_$tag] {
    set name [get_name $other]
    if {[is_dont_use $name]} {
      continue
    }
    if {[lsort [lmap pin [get_lib_pins -of_objects $other] {get_name $pin}]] ne $pins} {
      continue
    }
    set area [get_property $other area]
    if {$area < $best_area - 1e-6} {
      set best $name
      set best_area $area
    }
  }
  return $best
}

proc drives_clock {cell} {
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    if {[llength [get_property $pin clocks]] > 0} {
      return 1
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] > 0 && [[[ord::get_db_block] findNet [get_full_name $net]] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc worst_pin_slack {cell} {
  set worst Inf
  foreach pin [get_pins -quiet -of_objects $cell] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Pins that break a slew, load or fanout limit
proc flop_limit_violators {} {
  with_output_to_variable report {
    report_check_types -violators -max_slew -max_capacitance -max_fanout
  }
  set pins {}
  foreach line [split $report \n] {
    if {[regexp {^\s*(\S+)\s.*\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# Judge the design on fresh wire estimates
# Setup may fall to the tree's margin, or stay where it started if that is
# lower, and no new limit may break.
proc flop_rule_breaks {} {
  global flop_setup_limit flop_start_violators
  estimate_parasitics -placement
  set wns [worst_slack -max]
  if {$wns < $flop_setup_limit} {
    return [format "setup %.2f ps under %.2f ps" $wns $flop_setup_limit]
  }
  foreach pin [flop_limit_violators] {
    if {$pin ni $flop_start_violators} {
      return "new limit violation at $pin"
    }
  }
  return ""
}

proc swap_flops {batch column} {
  foreach candidate $batch {
    replace_cell [lindex $candidate 0] [lindex $candidate $column]
  }
}

# Keep a batch that holds the rules, else split it
proc try_flop_batch {batch} {
  global flops_downsized flops_refused flop_checks
  swap_flops $batch 2
  incr flop_checks
  set reason [flop_rule_breaks]
  if {$reason eq ""} {
    lappend flops_downsized {*}$batch
    return 1
  }
  swap_flops $batch 1
  if {[llength $batch] == 1} {
    lappend flops_refused [list {*}[lindex $batch 0] $reason]
    return 0
  }
  set half [expr {[llength $batch] / 2}]
  try_flop_batch [lrange $batch 0 $half-1]
  try_flop_batch [lrange $batch $half end]
  return 0
}

# Record the start
estimate_parasitics -placement
set start_wns [worst_slack -max]
set flop_setup_limit [expr {min($start_wns, $post_tree_setup_margin)}]
set flop_start_violators [flop_limit_violators]
set start_counts [flop_drive_counts]
puts [format "Flop downsizing: setup %.2f ps, limit %.2f ps, %d limit violators" \
  $start_wns $flop_setup_limit [llength $flop_start_violators]]
puts "Flops by drive before: $start_counts"

# Collect the flops above their smallest drive
set candidates {}
set left_out [dict create clock 0 dont_touch 0]
foreach cell [all_registers -cells -edge_triggered] {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]

  # Keep the spare flops as the plan lists them
  if {[info exists spare_prefix] && [string match $spare_prefix* $name]} {
    dict incr left_out spare
    continue
  }
  set smallest [smallest_drive $master]
  if {$smallest eq $master} {
    continue
  }
  if {[drives_clock $cell]} {
    dict incr left_out clock
    continue
  }
  if {[[$block findInst $name] isDoNotTouch]} {
    dict incr left_out dont_touch
    continue
  }
  lappend candidates [list $name $master $smallest [worst_pin_slack $cell]]
}
set candidates [lsort -real -decreasing -index 3 $candidates]
puts "Flop downsizing: [llength $candidates] candidates, left out: $left_out"

# Try them in batches, most setup slack first
set flops_downsized {}
set flops_refused {}
set flop_checks 0
set size 32
set index 0
while {$index < [llength $candidates]} {
  set batch [lrange $candidates $index [expr {$index + $size - 1}]]
  set clean [try_flop_batch $batch]
  incr index [llength $batch]
  puts [format "Flop downsizing: %d of %d tried, %d downsized, %d refused, %d checks, slack %.1f ps, %d s" \
    $index [llength $candidates] [llength $flops_downsized] [llength $flops_refused] $flop_checks \
    [lindex $batch end 3] [expr {[clock seconds] - $downsize_started}]]
  flush stdout
  set size [expr {$clean ? min(256, 2 * $size) : max(4, $size / 4)}]
}

# List the swaps and the flops that keep their drive
set stream [open $build_dir/reports/downsize_flops.tsv w]
puts $stream "instance\tfrom\tto\tslack_ps\tresult"
foreach candidate $flops_downsized {
  puts $stream [join [list {*}$candidate downsized] \t]
}
foreach candidate $flops_refused {
  puts $stream [join $candidate \t]
}
close $stream

# Report the end state
estimate_parasitics -placement
puts "Flops by drive after: [flop_drive_counts]"
puts [format "Flop downsizing: %d downsized, %d kept their drive, setup %.2f ps, %d s" \
  [llength $flops_downsized] [llength $flops_refused] [worst_slack -max] [expr {[clock seconds] - $downsize_started}]]
