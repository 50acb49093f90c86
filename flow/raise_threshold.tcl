# Threshold raise

source flow/settings/raise_exclusions.tcl
set raise_started [clock seconds]
set block [ord::get_db_block]

proc raise_progress {text} {
  global raise_started
  puts [format "Raise: %s (%d s)" $text [expr {[clock seconds] - $raise_started}]]
  flush stdout
}

# Extract the routed wires
# The extraction leaves the database as routed. Written before and after it,
# the tile's database was the same byte for byte.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set raise_spef $build_dir/raise_threshold.spef
write_spef $raise_spef
read_spef $raise_spef
read_spef -name routed $raise_spef

# Keep the stage's scenes in a mode of their own
# The first mode that is named takes over the scenes and drops their
# constraints. They are read again once every scene exists, because the port
# budgets count from the clock arrivals of all scenes, as they will when the
# stage reports the raised design.
set_mode flow

# Make a scene for each sign-off mode at SS and FF
# Each scene is a mode of its own. The flow's scenes are judged as well,
# because the timing views and the top's layout time scan_en in them at the
# functional period.
set raise_setup_scenes {slow func_slow shift_slow}
set raise_hold_scenes {fast slow func_fast shift_fast func_slow shift_slow}
foreach {mode corner} {func slow func fast shift slow shift fast} {
  set libs [dict get $corner_libs $corner]
  if {$top_level} {
    lappend libs {*}$sram_libs [file dirname $::env(TILE_LIB)]/qpa_tile_$corner.lib
  }
  set scene ${mode}_$corner
  set_mode $scene
  define_scene $scene -mode $scene -liberty $libs -spef routed
  set ::SIGNOFF_MODE $mode
  read_sdc -mode $scene $::env(SDC_FILE)
}
unset ::SIGNOFF_MODE
read_sdc -mode flow $::env(SDC_FILE)
set_mode flow
file delete $raise_spef
raise_progress "setup in $raise_setup_scenes and hold in $raise_hold_scenes on the extracted wires"

# Find the cells that carry a clock in either mode
# The tree's nets are marked in the database, but the shift mode's bypass
# nets are not, so the timer's clock network of each mode is added. Names are
# kept without the database's escapes, which the timer leaves out.
set clock_cells [dict create]
set output_pins [get_pins -quiet -filter "direction == output" *]
foreach scene {func_slow shift_slow} {
  set_scene $scene
  foreach pin $output_pins {
    if {[llength [get_property $pin clocks]] > 0} {
      dict set clock_cells [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      dict set clock_cells [string map {\\ ""} [$inst getName]] 1
    }
  }
}
set_mode flow

proc threshold_of {master} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> tag]} {
    return $tag
  }
  return ""
}

proc worst_pin_slack {name} {
  set worst Inf
  foreach pin [get_pins -quiet $name/*] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Pins that break a slew, load or fanout limit in any judged scene
proc raise_limit_violators {} {
  global raise_hold_scenes
  with_output_to_variable report {
    report_check_types -violators -max_slew -max_capacitance -max_fanout -scenes $raise_hold_scenes
  }
  set pins {}
  foreach line [split $report \n] {
    if {[regexp {^\s*(\S+)\s.*\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# Record the start
# Setup may fall to the floor and hold to the margin, or neither below where
# it starts. A start under them may be missed by 0.01 ps, less than the
# reports show, because reading the budgets again moves every slack a little.
set setup_limits [dict create]
set hold_limits [dict create]
foreach scene $raise_setup_scenes {
  set slack [worst_slack -max -scene $scene]
  dict set setup_limits $scene [expr {min($slack - 0.01, $raise_setup_floor)}]
  raise_progress [format "start %s setup %.2f ps, limit %.2f ps" $scene $slack [dict get $setup_limits $scene]]
}
foreach scene $raise_hold_scenes {
  set slack [worst_slack -min -scene $scene]
  dict set hold_limits $scene [expr {min($slack - 0.01, $hold_margin)}]
  raise_progress [format "start %s hold %.2f ps, limit %.2f ps" $scene $slack [dict get $hold_limits $scene]]
}

# Keep more setup on the paths to the outputs, where flat timing counts the
# budgets from the mean clock of every register of the array
proc port_setup_slack {scene} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay max -scene $scene -to [all_outputs] \
    -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}
set port_setup_limits [dict create]
if {$raise_port_setup_floor > 0} {
  foreach scene $raise_setup_scenes {
    set slack [port_setup_slack $scene]
    dict set port_setup_limits $scene [expr {min($slack - 0.01, $raise_port_setup_floor)}]
    raise_progress [format "start %s setup to the outputs %.2f ps, limit %.2f ps" $scene $slack \
      [dict get $port_setup_limits $scene]]
  }
}
set start_violators [raise_limit_violators]
raise_progress "start with [llength $start_violators] limit violators"

# Judge the design; an empty answer accepts it
proc raise_rule_breaks {} {
  global setup_limits hold_limits start_violators port_setup_limits
  dict for {scene limit} $setup_limits {
    set slack [worst_slack -max -scene $scene]
    if {$slack < $limit} {
      return [format "%s setup %.2f ps" $scene $slack]
    }
  }
  dict for {scene limit} $port_setup_limits {
    set slack [port_setup_slack $scene]
    if {$slack < $limit} {
      return [format "%s setup to the outputs %.2f ps" $scene $slack]
    }
  }
  dict for {scene limit} $hold_limits {
    set slack [worst_slack -min -scene $scene]
    if {$slack < $limit} {
      return [format "%s hold %.2f ps" $scene $slack]
    }
  }
  foreach pin [raise_limit_violators] {
    if {$pin ni $start_violators} {
      return "limit at $pin"
    }
  }
  return ""
}

# Collect the cells with a twin one threshold up
set next_threshold {SL L L R}
proc raise_candidates {names} {
  global block next_threshold clock_cells raise_exclusions
  set candidates {}
  set left_out [dict create clock 0 dont_touch 0 excluded 0 no_twin 0]
  foreach name $names {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set tag [threshold_of $master]
    if {![dict exists $next_threshold $tag]} {
      continue
    }
    if {[dict exists $clock_cells [string map {\\ ""} $name]]} {
      dict incr left_out clock
      continue
    }
    if {[$inst isDoNotTouch]} {
      dict incr left_out dont_touch
      continue
    }
    set excluded 0
    foreach entry $raise_exclusions {
      if {[string match [lindex $entry 0] $name]} {
        set excluded 1
      }
    }
    if {$excluded} {
      dict incr left_out excluded
      continue
    }
    set twin [regsub "_$tag\$" $master _[dict get $next_threshold $tag]]
    if {[llength [get_lib_cells -quiet */$twin]] == 0} {
      dict incr left_out no_twin
      continue
    }
    lappend candidates [list $name $master $twin [worst_pin_slack $name]]
  }
  return [list [lsort -real -decreasing -index 3 $candidates] $left_out]
}

proc swap_cells {batch column} {
  foreach candidate $batch {
    replace_cell [lindex $candidate 0] [lindex $candidate $column]
  }
}

# Keep a batch that holds the rules, else split it
proc try_raise_batch {batch} {
  global raised kept_back raise_checks
  swap_cells $batch 2
  incr raise_checks
  set reason [raise_rule_breaks]
  if {$reason eq ""} {
    lappend raised {*}$batch
    return 1
  }
  swap_cells $batch 1
  if {[llength $batch] == 1} {
    lappend kept_back [list {*}[lindex $batch 0] $reason]
    return 0
  }
  set half [expr {[llength $batch] / 2}]
  try_raise_batch [lrange $batch 0 $half-1]
  try_raise_batch [lrange $batch $half end]
  return 0
}

# Raise a list in batches, most setup slack first
# A batch grows while batches pass and shrinks after a split, down to single
# cells near the floor, where most tries fail.
proc raise_pass {label candidates} {
  global raised kept_back raise_checks
  set raised {}
  set kept_back {}
  set raise_checks 0
  set size 256
  set index 0
  set reported 0
  while {$index < [llength $candidates]} {
    set batch [lrange $candidates $index [expr {$index + $size - 1}]]
    set clean [try_raise_batch $batch]
    incr index [llength $batch]
    if {$index - $reported >= 250 || $index == [llength $candidates]} {
      raise_progress [format "%s pass, %d of %d tried, %d raised, %d kept back, %d checks, slack %.1f ps" \
        $label $index [llength $candidates] [llength $raised] [llength $kept_back] $raise_checks [lindex $batch end 3]]
      set reported $index
    }
    set size [expr {$clean ? min(1024, 2 * $size) : max(1, $size / 4)}]
  }
  return [list $raised $kept_back $raise_checks]
}

# Raise every SLVT and LVT logic cell one step
set logic_names {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {[string match CORE* $type] && $type ni {CORE_WELLTAP CORE_SPACER}} {
    lappend logic_names [$inst getName]
  }
}
lassign [raise_candidates $logic_names] candidates left_out
raise_progress "first pass, [llength $candidates] candidates, left out: $left_out"
lassign [raise_pass first $candidates] first_raised first_kept first_checks

# Raise the former SLVT cells once more
set second_names {}
foreach candidate $first_raised {
  if {[threshold_of [lindex $candidate 1]] eq "SL"} {
    lappend second_names [lindex $candidate 0]
  }
}
lassign [raise_candidates $second_names] candidates second_left_out
raise_progress "second pass, [llength $candidates] candidates"
lassign [raise_pass second $candidates] second_raised second_kept second_checks

# Collect the final master of every raised cell
set final_masters [dict create]
foreach candidate [concat $first_raised $second_raised] {
  lassign $candidate name master twin slack
  if {![dict exists $final_masters $name]} {
    dict set final_masters $name [list $master $twin $slack]
  } else {
    dict set final_masters $name [lreplace [dict get $final_masters $name] 1 1 $twin]
  }
}

# Raised cells on the paths under a setup or hold limit
proc raised_on_failing_paths {} {
  global setup_limits hold_limits final_masters
  set plain_names [dict create]
  foreach name [dict keys $final_masters] {
    dict set plain_names [string map {\\ ""} $name] $name
  }
  set names {}
  foreach {limits delay} [list $setup_limits max $hold_limits min] {
    dict for {scene limit} $limits {
      set paths [find_timing_paths -path_delay $delay -scenes $scene -slack_max $limit \
        -group_path_count 100 -endpoint_path_count 1]
      foreach path $paths {
        foreach point [get_property $path points] {
          set cell [get_cells -quiet -of_objects [get_property $point pin]]
          if {[llength $cell] == 0} {
            continue
          }
          set plain [string map {\\ ""} [get_full_name $cell]]
          if {[dict exists $plain_names $plain]} {
            lappend names [dict get $plain_names $plain]
          }
        }
      }
    }
  }
  return [lsort -unique $names]
}

# Settle the flow's port budgets on the raised design
# The budgets count from a register near the mean clock arrival, which the
# raised flops' clock pins can move, and the stage reads them again before it
# reports. Raised cells on a path that then misses go back to their start.
set taken_back {}
set round 0
while {1} {
  read_sdc -mode flow $::env(SDC_FILE)
  set_mode flow
  set reason [raise_rule_breaks]
  if {$reason eq ""} {
    break
  }
  set names [raised_on_failing_paths]
  if {[llength $names] == 0 || [incr round] > 10} {
    error "threshold raise: the raised design breaks a rule: $reason"
  }
  raise_progress "budgets read again, $reason, [llength $names] raised cells on the failing paths"
  foreach name $names {
    lassign [dict get $final_masters $name] master twin slack
    replace_cell $name $master
    lappend taken_back [list $name $master $twin $slack "taken back, $reason"]
    dict unset final_masters $name
  }
}

# List every raised and kept-back cell
set stream [open $build_dir/reports/raise_threshold.tsv w]
puts $stream "instance\tfrom\tto\tslack_ps\tresult"
dict for {name swap} $final_masters {
  puts $stream [join [list $name {*}$swap raised] \t]
}
foreach candidate [concat $first_kept $second_kept $taken_back] {
  puts $stream [join $candidate \t]
}
close $stream

# Count the raises and refusals by step
set steps [dict create SL_to_L 0 SL_to_R 0 L_to_R 0]
dict for {name swap} $final_masters {
  dict incr steps "[threshold_of [lindex $swap 0]]_to_[threshold_of [lindex $swap 1]]"
}
set refusals [dict create SL_to_L 0 L_to_R 0 SL_to_R 0]
set causes [dict create setup 0 hold 0 limit 0]
foreach candidate $first_kept {
  dict incr refusals "[threshold_of [lindex $candidate 1]]_to_[threshold_of [lindex $candidate 2]]"
}
foreach candidate $second_kept {
  dict incr refusals SL_to_R
}
foreach candidate [concat $first_kept $second_kept] {
  regexp {setup|hold|limit} [lindex $candidate 4] cause
  dict incr causes $cause
}

# Report the end state
foreach scene $raise_setup_scenes {
  raise_progress [format "end %s setup %.2f ps" $scene [worst_slack -max -scene $scene]]
}
foreach scene $raise_hold_scenes {
  raise_progress [format "end %s hold %.2f ps" $scene [worst_slack -min -scene $scene]]
}
raise_progress "raised [dict size $final_masters] cells: $steps"
raise_progress "kept back [expr {[llength $first_kept] + [llength $second_kept]}] cells: $refusals, by $causes"
raise_progress "taken back [llength $taken_back] cells after the budgets were read again"
raise_progress "left out: $left_out"
raise_progress "[expr {$first_checks + $second_checks}] checks in all"
set_mode flow
