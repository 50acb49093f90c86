# Port figures of the array at one corner

source flow/settings/common.tcl
set corner $::env(PORT_CORNER)
set source $::env(PORT_SOURCE)

# Load the routed top, or the Liberty view in a harness
if {$source eq "layout"} {
  foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
  }
  foreach lib $sram_libs {
    read_liberty $lib
  }
  read_liberty $::env(PORT_TILE_VIEW)
  read_db $::env(PORT_DB)
  read_spef $::env(PORT_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(PORT_SDC)
  puts "PORTS period [get_property [get_clocks core_clk] period]"
} else {
  read_liberty $::env(PORT_VIEW)
  read_verilog $::env(PORT_HARNESS)
  link_design qpa_array_harness
  create_clock -name core_clk -period $::env(PORT_PERIOD) [get_ports core_clk]
  set_propagated_clock [get_clocks core_clk]
}
puts "PORTS begin $corner $source"

# Take off the clock uncertainty and the port delays
set_clock_uncertainty 0 [all_clocks]
set clock_port [get_ports core_clk]
set inputs [lsearch -all -inline -not -exact [all_inputs] $clock_port]
foreach clock [all_clocks] {
  unset_input_delay -clock $clock $inputs
  unset_output_delay -clock $clock [all_outputs]
}

# Set the conditions of the comparison
set_input_transition $::env(PORT_DATA_SLEW) $inputs
set_input_transition $::env(PORT_CLOCK_SLEW) $clock_port
set_load $::env(PORT_LOAD) [all_outputs]

# Time every port against core_clk
# The view has only the core_clk pin, so its AXI4-Lite arcs carry the cfg_clk
# divider's delay. Each figure is taken from the path's own delays, so the
# edges that the timer pairs between the two clocks do not enter it.
set core_clock [get_clocks core_clk]
set_input_delay 0 -clock $core_clock $inputs
set_output_delay 0 -clock $core_clock [all_outputs]

# Name the memory on a path, if any
proc memory_on {end} {
  foreach point [get_property $end points] {
    set cells [get_cells -quiet -of_objects [get_property $point pin]]
    if {[llength $cells] && [string match fakeram* [get_property $cells ref_name]]} {
      return [get_full_name $cells]
    }
  }
  return -
}

# Print the setup or hold figure of an input, the largest over its endpoints
# Setup is the data delay less the capture clock delay plus the library's
# setup time. Hold is the capture clock delay plus the library's hold time
# less the data delay. The capture clock delay is counted from the clock
# edge, because a path under -ignore_clock_latency reports none of its own.
proc report_input {port kind} {
  set delay [expr {$kind eq "setup" ? "max" : "min"}]
  set worst {}
  foreach end [find_timing_paths -from $port -path_delay $delay -group_path_count 100000 -endpoint_path_count 1] {
    set points [get_property $end points]
    set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    set clock_delay [sta::time_sta_ui [expr {[$end target_clk_arrival] - [$end target_clk_time]}]]
    set margin [sta::time_sta_ui [$end margin]]
    if {$kind eq "setup"} {
      set value [expr {$data - $clock_delay + $margin}]
    } else {
      set value [expr {$clock_delay + $margin - $data}]
    }
    if {![llength $worst] || $value > [lindex $worst 0]} {
      set worst [list $value $end]
    }
  }
  if {![llength $worst]} {
    puts "PORT [get_name $port] $kind none"
    return
  }
  lassign $worst value end
  puts [format "PORT %s %s %.3f %s %s %s" [get_name $port] $kind $value \
    [get_name [get_property $end endpoint_clock]] [memory_on $end] [get_full_name [get_property $end endpoint]]]
}

# Print the latest or earliest arrival at an output after the clock edge
proc report_output {port kind} {
  set paths [find_timing_paths -to $port -path_delay [expr {$kind eq "late" ? "max" : "min"}] -sort_by_slack]
  if {![llength $paths]} {
    puts "PORT [get_name $port] $kind none"
    return
  }
  if {$kind eq "late"} {
    set value [expr {max([get_property $port arrival_max_rise], [get_property $port arrival_max_fall])}]
  } else {
    set value [expr {min([get_property $port arrival_min_rise], [get_property $port arrival_min_fall])}]
  }
  set end [lindex $paths 0]
  puts [format "PORT %s %s %.3f %s %s %s" [get_name $port] $kind $value \
    [get_name [get_property $end startpoint_clock]] [memory_on $end] [get_full_name [get_property $end startpoint]]]
}

# Report the inputs with the constraints' derates
# The view keeps the derates in its setup and hold values, and leaves them
# off its clock-to-output arcs, which the chip's own derate scales.
foreach port $inputs {
  report_input $port setup
  report_input $port hold
}

# Report the worst paths inside the array
# They set the view's period, which rests on the SRAMs' single view if such
# a path passes one.
if {$source eq "layout"} {
  set starts [all_registers -clock_pins]
  set ends [all_registers -data_pins]
  foreach delay {max min} {
    set end [lindex [find_timing_paths -from $starts -to $ends -path_delay $delay -sort_by_slack] 0]
    puts [format "PORTS inside %s %.3f %s %s %s" $delay [get_property $end slack] [memory_on $end] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
}

# Report the outputs without derates
unset_timing_derate
foreach port [all_outputs] {
  report_output $port late
  report_output $port early
}

# Report the latest clock arrival at a register
if {$source eq "layout"} {
  set insertion 0.0
  foreach pin [all_registers -clock_pins] {
    set insertion [expr {max($insertion, [get_property $pin arrival_max_rise])}]
  }
  puts [format "PORTS insertion %.3f" $insertion]
}
puts "PORTS end"
