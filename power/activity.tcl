# Workload activity

# Annotate every net of the design from an activity table of power/activity.py
# The table must be for the given level, or by default for the loaded block.
# Each net's driver, loads and input port get the table's switching density
# and duty. The proc stops on a missing file or header line, on a net of the
# design without a row and on a row that names no net. It returns the header
# as a dict (level, instance, window_ns, clock, period_ns, cycles, nets,
# resolved) and leaves each net's density and duty in ::power_activity_nets.
proc power_read_activity {file {level ""}} {
  if {![file readable $file]} {
    error "power_read_activity: no activity file $file"
  }

  # Read the header
  set stream [open $file r]
  set header [dict create]
  set line_number 0
  while {[gets $stream line] >= 0} {
    incr line_number
    if {[string index $line 0] ne "#"} {
      break
    }
    set words [regexp -all -inline {\S+} [string range $line 1 end]]
    switch -- [lindex $words 0] {
      generated-by: { dict set header generator [lrange $words 1 end] }
      level { dict set header level [lindex $words 1] }
      instance { dict set header instance [lindex $words 1] }
      window_ns { dict set header window [lrange $words 1 2] }
      clock {
        dict set header clock [lindex $words 1]
        dict set header period_ns [lindex $words 3]
        dict set header cycles [lindex $words 5]
        if {[lindex $words 2] ne "period_ns" || [lindex $words 4] ne "cycles"} {
          close $stream
          error "power_read_activity: $file:$line_number: unreadable clock line '$line'"
        }
      }
    }
  }
  foreach key {generator level instance window clock period_ns cycles} {
    if {![dict exists $header $key]} {
      close $stream
      error "power_read_activity: $file has no '$key' header line"
    }
  }
  if {[regexp -all -inline {\S+} $line] ne {net toggles high_ns}} {
    close $stream
    error "power_read_activity: $file:$line_number: expected the column line 'net toggles high_ns', found '$line'"
  }
  lassign [dict get $header window] window_start window_end
  set window_ns [expr {double($window_end) - double($window_start)}]
  if {$window_ns <= 0.0} {
    close $stream
    error "power_read_activity: $file has an empty window [dict get $header window]"
  }
  # An ECO level keeps its block's name (qpa_array_eco holds qpa_array)
  set block_name [[ord::get_db_block] getName]
  set file_level [dict get $header level]
  if {$level ne "" ? $file_level ne $level
      : $file_level ne $block_name && ![string match ${block_name}_* $file_level]} {
    close $stream
    error "power_read_activity: $file is for $file_level, the design is $block_name"
  }

  # Read the rows
  set rows [dict create]
  while {[gets $stream line] >= 0} {
    incr line_number
    if {$line eq ""} {
      continue
    }
    set fields [split $line "\t"]
    lassign $fields name toggles high_ns
    if {[llength $fields] != 3 || ![string is integer -strict $toggles] || $toggles < 0
        || ![string is double -strict $high_ns]} {
      close $stream
      error "power_read_activity: $file:$line_number: unreadable row '$line'"
    }
    if {[dict exists $rows $name]} {
      close $stream
      error "power_read_activity: $file:$line_number: second row for net $name"
    }
    dict set rows $name [list $toggles $high_ns]
  }
  close $stream
  if {[dict size $rows] == 0} {
    error "power_read_activity: $file has no rows"
  }

  # Match the rows to the design's nets
  # Names are compared as written first and then without escapes, because the
  # simulator and the netlist escape brackets and dots differently.
  set power_nets {}
  foreach db_net [[ord::get_db_block] getNets] {
    if {[$db_net getSigType] in {POWER GROUND}} {
      lappend power_nets [$db_net getName]
    }
  }
  set loose [dict create]
  dict for {name value} $rows {
    dict lappend loose [string map {\\ "" " " ""} $name] $name
  }
  set matched [dict create]
  set missing {}
  set resolved 0
  set pairs {}
  foreach net [get_nets *] {
    set name [get_full_name $net]
    if {$name in $power_nets} {
      continue
    }
    if {[dict exists $rows $name]} {
      set row_name $name
    } else {
      set key [string map {\\ "" " " ""} $name]
      if {![dict exists $loose $key] || [llength [dict get $loose $key]] != 1} {
        lappend missing $name
        continue
      }
      set row_name [lindex [dict get $loose $key] 0]
      if {[dict exists $matched $row_name]} {
        lappend missing $name
        continue
      }
      incr resolved
    }
    dict set matched $row_name 1
    lappend pairs $net $row_name
  }
  set unused {}
  dict for {name value} $rows {
    if {![dict exists $matched $name]} {
      lappend unused $name
    }
  }
  if {[llength $missing] > 0 || [llength $unused] > 0} {
    error "power_read_activity: $file: [llength $missing] nets of the design have no row\
      ([lrange $missing 0 4]), [llength $unused] rows name no net ([lrange $unused 0 4])"
  }

  # Annotate the pins
  # The density and duty of each net stay in ::power_activity_nets for later
  # analyses of the same session.
  # set_power_activity takes a density per time unit of the libraries.
  # Clock ports keep their clock's own activity, which the constraints set.
  set per_unit [expr {[sta::unit_scale time] / 1e-9}]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  array unset ::power_activity_nets
  foreach {net row_name} $pairs {
    lassign [dict get $rows $row_name] toggles high_ns
    set density [expr {$toggles / $window_ns * $per_unit}]
    set duty [expr {min(1.0, max(0.0, $high_ns / $window_ns))}]
    set ::power_activity_nets([get_full_name $net]) [list $density $duty]
    set pins [get_pins -quiet -of_objects $net]
    if {[llength $pins] > 0} {
      set_power_activity -pins $pins -density $density -duty $duty
    }
    set ports [get_ports -quiet -of_objects $net]
    foreach port $ports {
      if {[get_property $port direction] eq "input" && [get_full_name $port] ni $clock_ports} {
        set_power_activity -input_ports $port -density $density -duty $duty
      }
    }
  }

  dict set header window_ns $window_ns
  dict set header nets [expr {[llength $pairs] / 2}]
  dict set header resolved $resolved
  puts "power_read_activity: $file: [dict get $header nets] nets annotated ($resolved by unescaped name),\
    window [format %.3f $window_ns] ns, [dict get $header cycles] cycles"
  return $header
}
