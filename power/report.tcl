# Power of a routed level on its workload activity

source power/activity.tcl

set level $::env(POWER_LEVEL)
set corner $::env(POWER_CORNER)
set out_dir $::env(POWER_RAW_DIR)
set top_level [string match qpa_array* $level]
file mkdir $out_dir

proc require_file {path} {
  if {![file readable $path]} {
    error "power report: missing input $path"
  }
  return $path
}

proc progress {text} {
  puts "power report: $text"
  flush stdout
}

# Net of a cell pin, empty for an open pin
# The layout tool gives an open pin's net as NULL, which the spare cells'
# outputs are.
proc pin_net {pin} {
  set net [get_nets -quiet -of_objects $pin]
  return [expr {$net eq "NULL" ? "" : $net}]
}

# Check the activity before the long reads
set activity_file [require_file $::env(POWER_ACTIVITY)]
set idle_file ""
if {[info exists ::env(POWER_IDLE_ACTIVITY)] && $::env(POWER_IDLE_ACTIVITY) ne ""} {
  set idle_file [require_file $::env(POWER_IDLE_ACTIVITY)]
}
set copies {}
if {[info exists ::env(POWER_COPIES)] && $::env(POWER_COPIES) ne ""} {
  set copies [lsort [glob -nocomplain $::env(POWER_COPIES)/*.tsv]]
  if {[llength $copies] == 0} {
    error "power report: no copy activity in $::env(POWER_COPIES)"
  }
}

# Read the cells of the corner
# Standard cells come first because the first library sets the time unit. The
# SRAMs have one view, at TT, which serves every corner.
set corner_code [dict get {typical TT fast FF slow SS} $corner]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach tag {R L SL} {
  foreach file [list \
      asap7sc7p5t_AO_${tag}VT_${corner_code}_nldm_211120.lib.gz \
      asap7sc7p5t_INVBUF_${tag}VT_${corner_code}_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${tag}VT_${corner_code}_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${tag}VT_${corner_code}_nldm_220123.lib \
      asap7sc7p5t_SIMPLE_${tag}VT_${corner_code}_nldm_211120.lib.gz] {
    read_liberty [require_file $lib_dir/$file]
  }
}
foreach master {fakeram_256x128 fakeram_256x64} {
  read_liberty [require_file $lib_dir/$master.lib]
}
if {$top_level} {
  read_liberty [require_file $::env(POWER_TILE_LIB)]
}

# Load the routed level
read_db [require_file $::env(POWER_DB)]
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc [require_file $::env(POWER_SDC)]
read_spef [require_file $::env(POWER_SPEF)]
progress "loaded $level at $corner_code, [llength [get_cells *]] instances"

# Record the cells and their connections
set stream [open $out_dir/cells.tsv w]
puts $stream "instance\tmaster\tsequential\tclock_gate\tbuffer\tinverter\tmacro"
set cells [get_cells *]
foreach cell $cells {
  set master [get_property $cell ref_name]
  set flags {}
  foreach property {is_sequential is_clock_gate is_buffer is_inverter is_macro} {
    lappend flags [get_property $cell $property]
  }
  puts $stream [join [list [get_full_name $cell] $master {*}$flags] "\t"]
}
close $stream

set stream [open $out_dir/pins.tsv w]
puts $stream "instance\tpin\tdirection\tnet\tclock\tregister_clock"
set clock_nets [dict create]
foreach cell $cells {
  set instance [get_full_name $cell]
  foreach pin [get_pins -of_objects $cell] {
    set net [pin_net $pin]
    set net_name [expr {$net eq "" ? "-" : [get_full_name $net]}]
    set clock [expr {[llength [get_property $pin clocks]] > 0}]
    if {$clock && $net ne ""} {
      dict set clock_nets $net_name 1
    }
    puts $stream [join [list $instance [get_property $pin lib_pin_name] \
      [get_property $pin direction] $net_name $clock [get_property $pin is_register_clock]] "\t"]
  }
}
close $stream

set stream [open $out_dir/ports.tsv w]
puts $stream "port\tdirection\tnet"
foreach port [get_ports *] {
  set net [get_nets -quiet -of_objects $port]
  set net_name [expr {$net eq "" ? "-" : [get_full_name $net]}]
  puts $stream "[get_full_name $port]\t[get_property $port direction]\t$net_name"
}
close $stream
progress "wrote the connections, [dict size $clock_nets] clock nets"

# Capacitance on the clock paths of the spare cells
# The spares' share of a clock net's switching is their pin capacitance over
# the net's, so every net from a spare's clock pin back through the tree
# cells is written with the largest capacitance of each load pin and of the
# whole net, the values that the power analysis uses.
set spare_cells [get_cells -quiet spare_*]
if {[llength $spare_cells] > 0} {
  set front {}
  foreach cell $spare_cells {
    foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
      set net [pin_net $pin]
      if {$net ne "" && [dict exists $clock_nets [get_full_name $net]]} {
        lappend front $net
      }
    }
  }
  set stream [open $out_dir/spare_clock_loads.tsv w]
  puts $stream "net\tpin\tpin_capacitance\tnet_capacitance"
  set seen [dict create]
  while {[llength $front] > 0} {
    set net [lindex $front end]
    set front [lrange $front 0 end-1]
    set name [get_full_name $net]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1

    # Read the net's capacitances from its report
    report_net -digits 6 $name > $out_dir/spare_net.txt
    set report [open $out_dir/spare_net.txt r]
    set net_report [read $report]
    close $report
    if {![regexp {Total capacitance:\s*[0-9.]+-([0-9.]+)} $net_report -> total]
        && ![regexp {Total capacitance:\s*([0-9.]+)} $net_report -> total]} {
      error "power report: no total capacitance in the report of $name"
    }
    set loads 0
    foreach line [split $net_report "\n"] {
      if {[regexp {^\s*(\S+)\s+input\s+\(\S+\)\s+[0-9.]+-([0-9.]+)} $line -> pin cap]
          || [regexp {^\s*(\S+)\s+input\s+\(\S+\)\s+([0-9.]+)\s} $line -> pin cap]} {
        puts $stream "$name\t$pin\t$cap\t$total"
        incr loads
      }
    }
    if {$loads == 0} {
      error "power report: no load pins in the report of $name"
    }

    # Climb through the tree cells that drive the net
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      set cell [get_cells -of_objects $driver]
      if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
        continue
      }
      foreach input [get_pins -of_objects $cell -filter "direction==input"] {
        set next [pin_net $input]
        if {$next ne "" && [dict exists $clock_nets [get_full_name $next]]} {
          lappend front $next
        }
      }
    }
  }
  close $stream
  file delete $out_dir/spare_net.txt
  progress "wrote the clock loads of [llength $spare_cells] spare cells on [dict size $seen] clock nets"
}

# Dump each instance's power of one analysis
proc dump_power {cells path} {
  set stream [open $path w]
  puts $stream "instance\tinternal\tswitching\tleakage"
  set scene [sta::cmd_scene]
  foreach cell $cells {
    lassign [sta::instance_power $cell $scene] internal switching leakage
    puts $stream "[get_full_name $cell]\t$internal\t$switching\t$leakage"
  }
  close $stream
}

proc report_groups {path} {
  report_power -digits 6 > $path
  report_power -format json > $path.json
}

# Workload analysis
set header [power_read_activity $activity_file $level]
set stream [open $out_dir/activity_header.tsv w]
dict for {key value} $header {
  puts $stream "$key\t$value"
}
close $stream
report_activity_annotation > $out_dir/annotation.txt
dump_power $cells $out_dir/power_workload.tsv
report_groups $out_dir/groups_workload.txt
progress "workload analysis done"

# Check the unit of the annotation on one data net
# A net given N toggles in a window of T ns must take 0.5 C V^2 N / T in its
# driver's switching power, with C the net's largest capacitance.
set stream [open $lib_dir/asap7sc7p5t_SEQ_RVT_${corner_code}_nldm_220123.lib r]
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} [read $stream] -> voltage]} {
  error "power report: no nom_voltage in the $corner_code sequential library"
}
close $stream
set probe_net ""
foreach cell $cells {
  if {[get_property $cell is_buffer] && ![get_property $cell is_sequential]} {
    set driver [get_pins -of_objects $cell -filter "direction==output"]
    set net [pin_net $driver]
    if {$net ne "" && ![dict exists $clock_nets [get_full_name $net]]
        && [llength [get_ports -quiet -of_objects $net]] == 0} {
      set probe_net $net
      set probe_cell $cell
      break
    }
  }
}
if {$probe_net eq ""} {
  error "power report: no buffer-driven data net to check the activity unit on"
}
set probe_pins [get_pins -of_objects $probe_net]
set probe_toggles 1000
set window_ns [dict get $header window_ns]
set scene [sta::cmd_scene]
set_power_activity -pins $probe_pins -density 0 -duty 0.5
set before [lindex [sta::instance_power $probe_cell $scene] 1]
set_power_activity -pins $probe_pins \
  -density [expr {$probe_toggles / $window_ns * [sta::unit_scale time] / 1e-9}] -duty 0.5
set after [lindex [sta::instance_power $probe_cell $scene] 1]
report_net -digits 6 [get_full_name $probe_net] > $out_dir/unit_check_net.txt
set stream [open $out_dir/unit_check_net.txt r]
set net_report [read $stream]
close $stream
if {![regexp {Total capacitance:\s*[0-9.]+-([0-9.]+)} $net_report -> probe_cap]
    && ![regexp {Total capacitance:\s*([0-9.]+)} $net_report -> probe_cap]} {
  error "power report: no total capacitance in the report of [get_full_name $probe_net]"
}
set cap_farad [expr {$probe_cap * [sta::unit_scale capacitance]}]
set expected [expr {0.5 * $cap_farad * $voltage * $voltage * $probe_toggles / ($window_ns * 1e-9)}]
set stream [open $out_dir/unit_check.tsv w]
puts $stream "net\t[get_full_name $probe_net]\ntoggles\t$probe_toggles\nwindow_ns\t$window_ns"
puts $stream "capacitance_f\t$cap_farad\nvoltage\t$voltage\nexpected_w\t$expected\nmeasured_w\t[expr {$after - $before}]"
close $stream
progress "unit check on [get_full_name $probe_net]: expected $expected W, got [expr {$after - $before}] W"
power_read_activity $activity_file $level

# Data nets at rest
# Every net outside the clock network keeps its duty and gets no toggles. The
# registers' internal power is then the part that their clock pins cause.
# Set values are not read back, because each read after a change
# propagates the activities of the whole design again.
proc silence_data {clock_nets} {
  foreach net [get_nets *] {
    set name [get_full_name $net]
    if {[dict exists $clock_nets $name] || ![info exists ::power_activity_nets($name)]} {
      continue
    }
    set duty [lindex $::power_activity_nets($name) 1]
    set pins [get_pins -quiet -of_objects $net]
    if {[llength $pins] > 0} {
      set_power_activity -pins $pins -density 0 -duty $duty
    }
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] eq "input" && ![dict exists $clock_nets [get_full_name $port]]} {
        set_power_activity -input_ports $port -density 0 -duty $duty
      }
    }
  }
}
silence_data $clock_nets
dump_power $cells $out_dir/power_clock_only.tsv
report_groups $out_dir/groups_clock_only.txt
progress "clock-only analysis done"

# Idle bounds
# The clock nets behind a clock gate get no toggles for the lower bound and
# the full clock rate for the upper one.
set gated_nets {}
set front {}
foreach cell $cells {
  if {[get_property $cell is_clock_gate]} {
    foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
      set net [pin_net $pin]
      if {$net ne ""} {
        lappend front $net
      }
    }
  }
}
set seen [dict create]
while {[llength $front] > 0} {
  set net [lindex $front end]
  set front [lrange $front 0 end-1]
  set name [get_full_name $net]
  if {[dict exists $seen $name]} {
    continue
  }
  dict set seen $name 1
  lappend gated_nets $net
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      foreach output [get_pins -of_objects $cell -filter "direction==output"] {
        set next [pin_net $output]
        if {$next ne "" && [dict exists $clock_nets [get_full_name $next]]} {
          lappend front $next
        }
      }
    }
  }
}
set stream [open $out_dir/gated_nets.txt w]
foreach net $gated_nets {
  puts $stream [get_full_name $net]
}
close $stream
set period_ps [get_property [get_clocks core_clk] period]
set full_density [expr {2.0 / $period_ps}]
foreach {bound density} [list idle_low 0.0 idle_high $full_density] {
  foreach net $gated_nets {
    set_power_activity -pins [get_pins -of_objects $net] -density $density -duty 0.5
  }
  dump_power $cells $out_dir/power_$bound.tsv
  report_groups $out_dir/groups_$bound.txt
  progress "$bound analysis done ([llength $gated_nets] gated clock nets)"
}

# Measured idle activity
if {$idle_file ne ""} {
  power_read_activity $idle_file $level
  dump_power $cells $out_dir/power_idle.tsv
  report_groups $out_dir/groups_idle.txt
  progress "idle analysis done"
}

# Each copy's own activity
if {[llength $copies] > 0} {
  file mkdir $out_dir/copies
  foreach copy $copies {
    set copy_header [power_read_activity $copy $level]
    set name [file rootname [file tail $copy]]
    dump_power $cells $out_dir/copies/$name.tsv
    set stream [open $out_dir/copies/$name.header.tsv w]
    dict for {key value} $copy_header {
      puts $stream "$key\t$value"
    }
    close $stream
    progress "copy $name done"
  }
}

set stream [open $out_dir/done w]
puts $stream "$level $corner_code"
close $stream
progress "finished"
