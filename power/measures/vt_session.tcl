# Sign-off timing session of a measure

source flow/settings/common.tcl
source flow/settings/$::env(LEVEL).tcl
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
file mkdir $build_dir
set top_level [expr {$level eq "qpa_array"}]

proc fail {message} {
  puts "FAILED: $message"
  exit 1
}

foreach name {LEVEL BUILD_DIR STAGE_INPUT SPEF_FILE SDC_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "environment variable $name is not set"
  }
}
foreach file [list $::env(STAGE_INPUT) $::env(SPEF_FILE) $::env(SDC_FILE)] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# Read the cells of every corner, and the macros' views at the top
# Each scene then takes its own corner's libraries. The SRAMs have one view,
# which serves every corner, as in the flow.
set scene_corners {slow typical fast}
set scene_libs [dict create]
foreach corner $scene_corners {
  set libs [dict get $corner_libs $corner]
  if {$top_level} {
    set tile_view [file join $::env(TILE_VIEW_DIR) qpa_tile_$corner.lib]
    if {![file readable $tile_view]} {
      fail "cannot read the tile view $tile_view"
    }
    lappend libs {*}$sram_libs $tile_view
  }
  dict set scene_libs $corner $libs
}
set read_libs {}
foreach corner $scene_corners {
  foreach lib [dict get $scene_libs $corner] {
    if {$lib ni $read_libs} {
      read_liberty $lib
      lappend read_libs $lib
    }
  }
}

# Load the routed copy and its parasitics
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
read_spef -name routed $::env(SPEF_FILE)
source $platform_dir/setRC.tcl
if {$top_level} {
  set_layer_rc -layer M8 -resistance $m8_resistance
  set_layer_rc -layer M9 -resistance $m9_resistance
}

# Make one mode for each pair of constraint mode and corner
# The constraints pick their port budgets from the clock arrivals of the
# scenes that exist when they are read, so each mode reads them right after
# its own scene is made. The first, func_slow, then times exactly as a
# session of the slow corner alone.
set ::clock_tree_built 1
set setup_scenes {func_slow shift_slow}
set hold_scenes {func_fast shift_fast func_slow shift_slow}
set power_scene func_typical
foreach {mode corner} {func slow func fast shift slow shift fast func typical} {
  set scene ${mode}_$corner
  set_mode $scene
  define_scene $scene -mode $scene -liberty [dict get $scene_libs $corner] -spef routed
  set ::SIGNOFF_MODE $mode
  read_sdc -mode $scene $::env(SDC_FILE)
}
set timing_scenes {func_slow shift_slow func_fast shift_fast}
set setup_floor 5.0
set hold_margin [expr {$top_level ? 5.0 : 10.0}]
puts "Loaded $level from $::env(STAGE_INPUT) with [llength [$block getInsts]] instances"
flush stdout

# Logic cells, counted as the flow's stage report does
proc is_logic {master} {
  set type [$master getType]
  return [expr {[string match CORE* $type] && $type ni {CORE_WELLTAP CORE_SPACER}}]
}

# Cells whose outputs carry a clock in any mode
# The database marks the tree's nets, but not every net of the shift mode's
# clock bypass, so the timer's clock network of each mode is added. The two
# corners of a mode share its clock network.
set clock_network_cells [dict create]
set output_pins [get_pins -quiet -filter "direction == output" *]
foreach scene $setup_scenes {
  set_scene $scene
  foreach pin $output_pins {
    if {[llength [get_property $pin clocks]] > 0} {
      dict set clock_network_cells [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
}
set_scene $power_scene
puts "Clock network: [dict size $clock_network_cells] cells drive a clock in some mode"

# Cells that drive a clock net belong to the tree or its gates
proc drives_clock {inst} {
  global clock_network_cells
  if {[dict exists $clock_network_cells [$inst getName]]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        return 1
      }
    }
  }
  return 0
}

proc threshold_of {name} {
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> tag]} {
    return ""
  }
  return $tag
}

# Worst late slack over the pins of a cell
proc cell_setup_slack {inst_name} {
  set worst 1e30
  foreach pin [get_pins -quiet $inst_name/*] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Ends below a slack in one scene, as a dict of end and slack
proc ends_below {scene delay threshold} {
  set ends [dict create]
  set paths [find_timing_paths -path_delay $delay -scenes $scene -slack_max $threshold \
    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack >= $threshold} {
      continue
    }
    set end [get_full_name [get_property $path endpoint]]
    if {![dict exists $ends $end] || $slack < [dict get $ends $end]} {
      dict set ends $end $slack
    }
  }
  return $ends
}

# Pin or port of a path end, by name
proc end_object {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] > 0} {
    return $pin
  }
  set port [get_ports -quiet $name]
  if {[llength $port] == 0} {
    fail "no pin or port $name"
  }
  return $port
}

# Wire segments of a net, each its routing level and box
proc wire_boxes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set boxes {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    lappend boxes [list [[$shape getTechLayer] getRoutingLevel] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
  return $boxes
}

# Pins that break a slew, load or fanout limit in any scene
proc limit_violators {} {
  global timing_scenes build_dir
  set file [file join $build_dir limit_check.rpt]
  report_check_types -violators -max_slew -max_capacitance -max_fanout -scenes $timing_scenes > $file
  set stream [open $file]
  set text [read $stream]
  close $stream
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s.*\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# Record the timing state that every later change is judged against
# BASELINE_STATE, where set, names the state of an earlier session, so that a
# copy changed twice is still judged against the release.
proc record_baseline {} {
  global baseline setup_scenes hold_scenes setup_floor hold_margin build_dir
  if {[info exists ::env(BASELINE_STATE)] && $::env(BASELINE_STATE) ne ""} {
    if {![file readable $::env(BASELINE_STATE)]} {
      fail "cannot read the baseline state $::env(BASELINE_STATE)"
    }
    set stream [open $::env(BASELINE_STATE)]
    set baseline [read $stream]
    close $stream
    foreach key {wns whs setup_ends hold_ends limits} {
      if {![dict exists $baseline $key]} {
        fail "$::env(BASELINE_STATE) has no $key"
      }
    }
    puts "Baseline read from $::env(BASELINE_STATE)"
  } else {
    set baseline [dict create]
    foreach scene $setup_scenes {
      dict set baseline wns $scene [worst_slack -max -scene $scene]
      dict set baseline setup_ends $scene [ends_below $scene max $setup_floor]
    }
    foreach scene $hold_scenes {
      dict set baseline whs $scene [worst_slack -min -scene $scene]
      dict set baseline hold_ends $scene [ends_below $scene min $hold_margin]
    }
    dict set baseline limits [limit_violators]
  }
  set stream [open [file join $build_dir baseline.state] w]
  puts $stream $baseline
  close $stream
  foreach scene $setup_scenes {
    puts [format "Baseline %s: setup %.2f ps, %d ends under %.0f ps" $scene \
      [dict get $baseline wns $scene] [dict size [dict get $baseline setup_ends $scene]] $setup_floor]
  }
  foreach scene $hold_scenes {
    puts [format "Baseline %s: hold %.2f ps, %d ends under %.0f ps" $scene \
      [dict get $baseline whs $scene] [dict size [dict get $baseline hold_ends $scene]] $hold_margin]
  }
  puts "Baseline limit violators: [llength [dict get $baseline limits]]"
  flush stdout
}

# Lowest slack that a change may leave in a scene
# Setup may fall to the baseline or the floor, whichever is lower, and hold to
# the baseline or the hold repair margin.
proc setup_limit {scene} {
  global baseline setup_floor
  return [expr {min([dict get $baseline wns $scene], $setup_floor)}]
}

proc hold_limit {scene} {
  global baseline hold_margin
  return [expr {min([dict get $baseline whs $scene], $hold_margin)}]
}

# Judge the design against the baseline; an empty answer accepts it
proc rule_breaks {} {
  global baseline setup_scenes hold_scenes
  foreach scene $setup_scenes {
    set wns [worst_slack -max -scene $scene]
    if {$wns < [setup_limit $scene]} {
      return [format "%s setup %.2f under %.2f" $scene $wns [setup_limit $scene]]
    }
  }
  foreach scene $hold_scenes {
    set whs [worst_slack -min -scene $scene]
    if {$whs < [hold_limit $scene]} {
      return [format "%s hold %.2f under %.2f" $scene $whs [hold_limit $scene]]
    }
  }
  foreach pin [limit_violators] {
    if {$pin ni [dict get $baseline limits]} {
      return "new limit violation at $pin"
    }
  }
  return ""
}

# Figures of the design as rows of section, key and value
proc figure_rows {} {
  global block setup_scenes hold_scenes timing_scenes power_scene build_dir
  set rows {}
  foreach scene $timing_scenes {
    lappend rows [list setup $scene [worst_slack -max -scene $scene]]
    lappend rows [list hold $scene [worst_slack -min -scene $scene]]
  }
  lappend rows [list limits violators [llength [limit_violators]]]

  # Cell area and threshold mix of the logic cells
  set area 0.0
  set cells 0
  set mix [dict create R 0 L 0 SL 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_logic $master]} {
      continue
    }
    incr cells
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set tag [threshold_of [$master getName]]
    if {$tag ne ""} {
      dict incr mix $tag
    }
  }
  lappend rows [list cells logic $cells] [list cells area_um2 $area]
  dict for {tag count} $mix {
    lappend rows [list threshold $tag $count]
  }

  # Power at the typical corner and leakage at the fast one
  foreach {scene label} [list $power_scene typical func_fast fast] {
    set file [file join $build_dir power_$label.json]
    report_power -scene $scene -format json -digits 6 > $file
    set stream [open $file]
    set text [read $stream]
    close $stream
    foreach group {Sequential Combinational Clock Macro Total} {
      if {![regexp "\"$group\": \\{(\[^\}\]*)\\}" $text -> body]} {
        fail "no $group group in $file"
      }
      foreach kind {internal switching leakage total} {
        if {![regexp "\"$kind\": (\[-+0-9.eE\]+)" $body -> value]} {
          fail "no $kind figure of $group in $file"
        }
        lappend rows [list power_$label [string tolower $group]_$kind $value]
      }
    }
  }
  return $rows
}

proc write_rows {rows file} {
  set stream [open $file w]
  foreach row $rows {
    puts $stream [join $row \t]
  }
  close $stream
  puts "Wrote [llength $rows] figures to $file"
}

# Place and orientation of every instance
proc write_placements {file} {
  global block
  set stream [open $file w]
  foreach inst [$block getInsts] {
    puts $stream [join [list [$inst getName] {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] \t]
  }
  close $stream
}

# Annotate the workload activity for power
proc read_workload {} {
  global power_scene
  if {![info exists ::env(ACTIVITY_FILE)] || ![file readable $::env(ACTIVITY_FILE)]} {
    fail "no workload activity file (ACTIVITY_FILE)"
  }
  if {![file readable power/activity.tcl]} {
    fail "no power/activity.tcl"
  }
  source power/activity.tcl
  set_scene $power_scene
  return [power_read_activity $::env(ACTIVITY_FILE)]
}
