# Threshold raise on a routed copy

source power/measures/vt_session.tcl
set started [clock seconds]
set higher {SL L L R}

# Collect the cells with a higher twin of the same footprint
# Clock tree cells and clock gates stay as they are, because the clock tree
# is another measure and its skew is frozen in an ECO.
proc raise_candidates {names} {
  global block higher
  set candidates {}
  set left [dict create clock 0 no_twin 0 dont_touch 0]
  foreach name $names {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set tag [threshold_of $master]
    if {![dict exists $higher $tag]} {
      continue
    }
    if {[drives_clock $inst]} {
      dict incr left clock
      continue
    }
    if {[$inst isDoNotTouch]} {
      dict incr left dont_touch
      continue
    }
    set target [regsub "_$tag\$" $master _[dict get $higher $tag]]
    if {[llength [get_lib_cells -quiet */$target]] == 0} {
      dict incr left no_twin
      continue
    }
    lappend candidates [list $name $master $target [cell_setup_slack $name]]
  }
  return [list [lsort -real -decreasing -index 3 $candidates] $left]
}

proc swap_to {batch column} {
  foreach candidate $batch {
    replace_cell [lindex $candidate 0] [lindex $candidate $column]
  }
}

# Swap a batch and keep it if the rules hold, else split it
# A single cell that breaks a rule goes back to its own threshold.
proc try_batch {batch} {
  global accepted rejected checks
  swap_to $batch 2
  incr checks
  set reason [rule_breaks]
  if {$reason eq ""} {
    lappend accepted {*}$batch
    return 1
  }
  swap_to $batch 1
  if {[llength $batch] == 1} {
    lappend rejected [list {*}[lindex $batch 0] $reason]
    return 0
  }
  set half [expr {[llength $batch] / 2}]
  try_batch [lrange $batch 0 $half-1]
  try_batch [lrange $batch $half end]
  return 0
}

proc raise_pass {label candidates} {
  global accepted rejected checks started
  set accepted {}
  set rejected {}
  set checks 0
  set size 256
  set index 0
  set total [llength $candidates]
  while {$index < $total} {
    set batch [lrange $candidates $index [expr {$index + $size - 1}]]
    set clean [try_batch $batch]
    incr index [llength $batch]
    puts [format "%s: %d of %d tried, %d raised, %d kept back, %d checks, slack %.1f ps, %d s" \
      $label $index $total [llength $accepted] [llength $rejected] $checks \
      [lindex $batch end 3] [expr {[clock seconds] - $started}]]
    flush stdout
    set size [expr {$clean ? min(1024, 2 * $size) : max(16, $size / 4)}]
  }
  return [list $accepted $rejected]
}

record_baseline
set logic_names {}
foreach inst [$block getInsts] {
  if {[is_logic [$inst getMaster]]} {
    lappend logic_names [$inst getName]
  }
}

# Raise every SLVT and LVT cell by one step
lassign [raise_candidates $logic_names] candidates left
puts "First pass: [llength $candidates] candidates; left out: $left"
lassign [raise_pass first $candidates] first_accepted first_rejected

# Raise the former SLVT cells once more, to RVT
set second_names {}
foreach candidate $first_accepted {
  if {[threshold_of [lindex $candidate 1]] eq "SL"} {
    lappend second_names [lindex $candidate 0]
  }
}
lassign [raise_candidates $second_names] candidates second_left
puts "Second pass: [llength $candidates] candidates"
lassign [raise_pass second $candidates] second_accepted second_rejected

# Check the end state once more from a full update
puts "Final check: [set reason [rule_breaks]]"
if {$reason ne ""} {
  fail "the raised design breaks a rule: $reason"
}

# List the swaps, each cell with its start and end master
set final [dict create]
foreach candidate $first_accepted {
  dict set final [lindex $candidate 0] [list [lindex $candidate 1] [lindex $candidate 2] [lindex $candidate 3]]
}
foreach candidate $second_accepted {
  lassign [dict get $final [lindex $candidate 0]] start
  dict set final [lindex $candidate 0] [list $start [lindex $candidate 2] [lindex $candidate 3]]
}
set stream [open [file join $build_dir swaps.tsv] w]
puts $stream "instance\tfrom\tto\tslack_ps"
dict for {name swap} $final {
  puts $stream [join [list $name {*}$swap] \t]
}
close $stream
set stream [open [file join $build_dir kept.tsv] w]
puts $stream "instance\tfrom\tto\tslack_ps\treason"
foreach candidate [concat $first_rejected $second_rejected] {
  puts $stream [join $candidate \t]
}
close $stream

# Count the raises by start and end threshold
set steps [dict create SL_to_L 0 SL_to_R 0 L_to_R 0]
dict for {name swap} $final {
  dict incr steps "[threshold_of [lindex $swap 0]]_to_[threshold_of [lindex $swap 1]]"
}
set rows {}
dict for {step count} $steps {
  lappend rows [list raised $step $count]
}
lappend rows [list raised cells [dict size $final]]

# Count the cells kept back by the step they were refused
set kept [dict create SL_to_L 0 L_to_R 0 SL_to_R 0]
foreach candidate $first_rejected {
  dict incr kept "[threshold_of [lindex $candidate 1]]_to_[threshold_of [lindex $candidate 2]]"
}
foreach candidate $second_rejected {
  dict incr kept SL_to_R
}
dict for {step count} $kept {
  lappend rows [list kept $step $count]
}
dict for {reason count} $left {
  lappend rows [list left_out $reason $count]
}
lappend rows [list run seconds [expr {[clock seconds] - $started}]]
write_rows $rows [file join $build_dir raise.figures.tsv]
foreach row $rows {
  puts "RAISE [join $row { }]"
}

# Save the raised copy
write_db [file join $build_dir 6_final.odb]
write_def [file join $build_dir 6_final.def]
write_verilog [file join $build_dir 6_final.v]
puts "Saved the raised copy in $build_dir after [expr {[clock seconds] - $started}] s"
