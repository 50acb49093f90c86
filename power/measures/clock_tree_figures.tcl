# Clock network figures

# Print one figure on a line of its own, for the results script
proc put_figure {name value} {
  puts "FIGURE $name $value"
}

proc fail {message} {
  puts stderr "Error: $message"
  exit 1
}

proc progress {text} {
  puts "clock tree: $text"
  flush stdout
}

# Run a report and return what it printed
proc capture_report {command} {
  with_output_to_variable text $command
  return $text
}

# Read the extracted wires, or estimate them from the placement
# An empty SPEF_FILE asks for the estimate, which prices clock wires on the
# flow's clock layer as the tree stage does.
proc load_parasitics {} {
  global bottom_routing_layer max_routing_layer clock_bottom_layer clock_wire_layer
  set spef [expr {[info exists ::env(SPEF_FILE)] ? $::env(SPEF_FILE) : ""}]
  if {$spef ne ""} {
    if {![file exists $spef]} {
      fail "no parasitics in $spef"
    }
    read_spef $spef
    read_sdc $::env(SDC_FILE)
    put_figure parasitics extracted
    return
  }
  set_routing_layers -signal $bottom_routing_layer-$max_routing_layer \
    -clock $clock_bottom_layer-$max_routing_layer
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  read_sdc $::env(SDC_FILE)
  estimate_parasitics -placement
  put_figure parasitics estimated
}

# Walk the clock network from a port through buffers, inverters and clock gates
# Returns a dict of its nets, cells and end pins. Any other cell ends the walk,
# and its pins are counted as sinks by master, so that an odd one shows.
proc clock_network {port} {
  set block [ord::get_db_block]
  set root [$block findNet $port]
  if {$root eq "NULL" || $root eq ""} {
    fail "no net $port"
  }
  set nets {}
  set cells {}
  set gates {}
  set sinks 0
  set sink_kinds [dict create]
  set queue [list $root]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|ICG)} $master]} {
        if {[string match ICG* $master]} {
          lappend gates $inst
        } else {
          lappend cells $inst
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } else {
        incr sinks
        if {[[$inst getMaster] isBlock]} {
          dict incr sink_kinds "macro $master"
        } else {
          dict incr sink_kinds [regsub {_ASAP7.*} $master {}]
        }
      }
    }
  }
  dict create nets $nets cells $cells gates $gates sinks $sinks sink_kinds $sink_kinds
}

proc master_area {inst} {
  set master [$inst getMaster]
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# Count and size the clock cells, and sum the capacitance of the clock nets
# prefix names the figures and scene gives the capacitance corner.
proc report_clock_network {prefix scene {routed 0}} {
  set network [clock_network core_clk]
  set area 0.0
  set masters [dict create]
  foreach inst [dict get $network cells] {
    set area [expr {$area + [master_area $inst]}]
    dict incr masters [[$inst getMaster] getName]
  }
  set gate_area 0.0
  foreach inst [dict get $network gates] {
    set gate_area [expr {$gate_area + [master_area $inst]}]
  }
  put_figure ${prefix}.clock_cells [llength [dict get $network cells]]
  put_figure ${prefix}.clock_cell_area_um2 [format %.3f $area]
  put_figure ${prefix}.clock_gates [llength [dict get $network gates]]
  put_figure ${prefix}.clock_gate_area_um2 [format %.3f $gate_area]
  put_figure ${prefix}.clock_nets [llength [dict get $network nets]]
  put_figure ${prefix}.clock_sinks [dict get $network sinks]
  foreach {master count} [lsort -stride 2 -index 0 $masters] {
    puts [format "  %-24s %5d" $master $count]
    put_figure ${prefix}.clock_master.$master $count
  }
  foreach {kind count} [lsort -stride 2 -index 0 [dict get $network sink_kinds]] {
    puts [format "  sink %-19s %5d" $kind $count]
  }

  # Sum the pin and wire capacitance of the clock nets
  set pin_cap 0.0
  set wire_cap 0.0
  foreach net [dict get $network nets] {
    set text [capture_report [list report_net -scene $scene -digits 4 [$net getName]]]
    if {![regexp {Pin capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
      puts $text
      fail "no pin capacitance for [$net getName]"
    }
    set pin_cap [expr {$pin_cap + ($high eq "" ? $low : $high)}]
    if {![regexp {Wire capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
      puts $text
      fail "no wire capacitance for [$net getName]"
    }
    set wire_cap [expr {$wire_cap + ($high eq "" ? $low : $high)}]
  }
  put_figure ${prefix}.clock_pin_cap_ff [format %.2f $pin_cap]
  put_figure ${prefix}.clock_wire_cap_ff [format %.2f $wire_cap]

  # Count the clock nets that drive nothing, which have no wire to measure
  set names {}
  set dangling {}
  foreach net [dict get $network nets] {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      lappend dangling [$net getName]
    } else {
      lappend names [$net getName]
    }
  }
  put_figure ${prefix}.clock_nets_without_loads [llength $dangling]
  if {[llength $dangling] > 0} {
    puts "Clock nets without loads: $dangling"
  }

  # Measure the routed clock wires
  if {$routed} {
    set file [file join $::env(BUILD_DIR) reports clock_wires.txt]
    report_wire_length -net $names -detailed_route -file $file
    set length 0.0
    set measured [dict create]
    set handle [open $file]
    while {[gets $handle line] >= 0} {
      if {[regexp {^drt: (\S+) ([0-9.]+) } $line -> name value]} {
        set length [expr {$length + $value}]
        dict set measured $name 1
      }
    }
    close $handle
    set unmeasured {}
    foreach name $names {
      if {![dict exists $measured $name]} {
        lappend unmeasured $name
      }
    }
    if {[llength $unmeasured] > 0} {
      fail "no routed length in $file for the clock nets $unmeasured"
    }
    put_figure ${prefix}.clock_wire_um [format %.1f $length]
  }
  return $network
}

# Insertion delay and skew at the register clock pins of the slow and fast scenes
# The derated spread comes first. The derates are then removed, as the tree
# builder counts skew, for the spread over all registers, their mean and the
# largest skew between registers joined by a path, less uncertainty. The
# caller reads the SDC again afterwards if it times on.
proc report_insertion {prefix} {
  foreach kind {derated plain} {
    if {$kind eq "plain"} {
      unset_timing_derate
    }
    set suffix [expr {$kind eq "plain" ? "" : "_derated"}]
    foreach scene {slow fast} {
      set text [capture_report [list report_clock_latency -clocks core_clk -scenes $scene -digits 2]]
      if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\s*\n\s*([-0-9.]+)\s+skew} $text -> low high skew]} {
        puts $text
        fail "no rise latency at $scene"
      }
      put_figure ${prefix}.${scene}.latency_min_ps$suffix $low
      put_figure ${prefix}.${scene}.latency_max_ps$suffix $high
      put_figure ${prefix}.${scene}.spread_ps$suffix $skew
    }
  }

  # Take the late arrivals from the slow scene and the early ones from the fast scene
  # At the top the divider and the cfg_clk registers hang on early branches
  # on purpose, so they are left out of the registers' own spread.
  global top_level divider_pattern
  set early_branch {}
  if {$top_level} {
    foreach pin [all_registers -clock cfg_clk -clock_pins -edge_triggered] {
      lappend early_branch [get_full_name [$pin instance]]
    }
  }
  set late {}
  set early {}
  foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
    set name [get_full_name [$pin instance]]
    if {[get_property [$pin instance] is_macro]
        || ($top_level && ([string match $divider_pattern $name] || $name in $early_branch))} {
      continue
    }
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  set count [llength $late]
  if {$count == 0} {
    fail "no register clock pins"
  }
  foreach scene {slow fast} values [list $late $early] {
    set sorted [lsort -real $values]
    put_figure ${prefix}.${scene}.latency_mean_ps [format %.2f [expr {[tcl::mathop::+ {*}$values] / $count}]]
    put_figure ${prefix}.${scene}.register_latency_min_ps [format %.2f [lindex $sorted 0]]
    put_figure ${prefix}.${scene}.register_latency_max_ps [format %.2f [lindex $sorted end]]
    put_figure ${prefix}.${scene}.register_spread_ps [format %.2f [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
  }
  put_figure ${prefix}.registers $count

  # Skew between joined registers, clock gates included
  foreach scene {slow fast} {
    foreach check {setup hold} {
      set text [capture_report [list report_clock_skew -$check -clocks core_clk -scenes $scene -digits 2]]
      if {![regexp {([-0-9.]+) source latency.*\n\s*([-0-9.]+) target latency} $text -> source target]} {
        puts $text
        fail "no $check skew at $scene"
      }
      put_figure ${prefix}.${scene}.${check}_skew_ps [format %.2f [expr {abs($source + $target)}]]
    }
  }
}

# Worst slack of one check at one scene, over every path group
proc worst_slack_at {scene check} {
  set paths [find_timing_paths -path_delay $check -scenes $scene -group_path_count 1]
  if {[llength $paths] == 0} {
    fail "no $check path at $scene"
  }
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Setup slack at both scenes and hold slack at both
proc report_slacks {prefix} {
  foreach scene {slow fast} {
    put_figure ${prefix}.${scene}.setup_wns_ps [format %.2f [worst_slack_at $scene max]]
    put_figure ${prefix}.${scene}.hold_whs_ps [format %.2f [worst_slack_at $scene min]]
  }
}

# Count the limit violations
proc report_limits {prefix} {
  put_figure ${prefix}.max_slew_violations [sta::max_slew_violation_count]
  put_figure ${prefix}.max_cap_violations [sta::max_capacitance_violation_count]
  put_figure ${prefix}.max_fanout_violations [sta::max_fanout_violation_count]
}

# Cell area of the core cells, taps and fillers left out
proc report_cell_area {prefix} {
  set area 0.0
  set count 0
  set hold 0
  set hold_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set type [[$inst getMaster] getType]
    if {![string match CORE* $type] || $type in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    set area [expr {$area + [master_area $inst]}]
    incr count
    if {[string match hold* [$inst getName]]} {
      incr hold
      set hold_area [expr {$hold_area + [master_area $inst]}]
    }
  }
  put_figure ${prefix}.cell_area_um2 [format %.3f $area]
  put_figure ${prefix}.cells $count
  put_figure ${prefix}.hold_buffers $hold
  put_figure ${prefix}.hold_buffer_area_um2 [format %.3f $hold_area]
}
