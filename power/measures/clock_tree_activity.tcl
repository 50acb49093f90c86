# Workload activity on a rebuilt clock tree

# Annotate the nets of a variant from a workload table of power/activity.py
# The table's rows are those of the release netlist. power_read_activity
# stops on any net without a row, and a variant has new tree, hold and repair
# nets, so this proc reads the same table with the same arithmetic but:
#  - leaves out every net driven by a clock buffer or inverter of the tree,
#    so that the clock's own activity, gated by the clock gates, propagates
#    through the tree in every variant, the baseline included
#  - leaves nets without a row to propagation from their drivers' inputs,
#    which gives a new buffer's output the activity of the net it splits
# Only nets named in trusted, those of the database that the variants start
# from, take a row. Repair names its new nets by a counter, so a row can name
# a different net of the same name in another run.
# It returns a dict of counts and the nets without a row, and stops on a
# missing file or header line.
proc clock_tree_read_activity {file tree_nets trusted} {
  if {![file readable $file]} {
    fail "no activity file $file"
  }
  set stream [open $file r]
  set window {}
  set header_level {}
  while {[gets $stream line] >= 0} {
    if {[string index $line 0] ne "#"} {
      break
    }
    set words [regexp -all -inline {\S+} [string range $line 1 end]]
    switch -- [lindex $words 0] {
      level { set header_level [lindex $words 1] }
      window_ns { set window [lrange $words 1 2] }
    }
  }
  if {[llength $window] != 2 || $header_level eq ""} {
    close $stream
    fail "$file has no level or window_ns header line"
  }
  if {[regexp -all -inline {\S+} $line] ne {net toggles high_ns}} {
    close $stream
    fail "$file: no column line 'net toggles high_ns'"
  }
  set window_ns [expr {double([lindex $window 1]) - double([lindex $window 0])}]
  # The array's table comes from its ECO, whose level name differs from the
  # placed database's, so the caller may name the level it expects
  set expected [[ord::get_db_block] getName]
  if {[info exists ::env(ACTIVITY_LEVEL)]} {
    set expected $::env(ACTIVITY_LEVEL)
  }
  if {$header_level ne $expected} {
    close $stream
    fail "$file is for $header_level, not $expected"
  }

  # Read the rows
  set rows [dict create]
  while {[gets $stream line] >= 0} {
    if {$line eq ""} {
      continue
    }
    set fields [split $line "\t"]
    if {[llength $fields] != 3} {
      close $stream
      fail "$file: unreadable row '$line'"
    }
    lassign $fields name toggles high_ns
    if {![string is integer -strict $toggles] || ![string is double -strict $high_ns]} {
      close $stream
      fail "$file: unreadable row '$line'"
    }
    dict set rows $name [list $toggles $high_ns]
  }
  close $stream
  set loose [dict create]
  dict for {name value} $rows {
    dict lappend loose [string map {\\ "" " " ""} $name] $name
  }

  # Match the nets and annotate their pins
  set skip [dict create]
  foreach name $tree_nets {
    dict set skip $name 1
  }
  set power_nets {}
  foreach db_net [[ord::get_db_block] getNets] {
    if {[$db_net getSigType] in {POWER GROUND}} {
      lappend power_nets [$db_net getName]
    }
  }
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set per_unit [expr {[sta::unit_scale time] / 1e-9}]
  set annotated 0
  set tree 0
  set missing {}
  set used [dict create]
  foreach net [get_nets *] {
    set name [get_full_name $net]
    if {$name in $power_nets} {
      continue
    }
    if {[dict exists $skip $name]} {
      incr tree
      continue
    }
    set row_name {}
    if {![dict exists $trusted $name]} {
      lappend missing $name
      continue
    }
    if {[dict exists $rows $name]} {
      set row_name $name
    } else {
      set key [string map {\\ "" " " ""} $name]
      if {[dict exists $loose $key] && [llength [dict get $loose $key]] == 1} {
        set row_name [lindex [dict get $loose $key] 0]
      }
    }
    if {$row_name eq "" || [dict exists $used $row_name]} {
      lappend missing $name
      continue
    }
    dict set used $row_name 1
    lassign [dict get $rows $row_name] toggles high_ns
    set density [expr {$toggles / $window_ns * $per_unit}]
    set duty [expr {min(1.0, max(0.0, $high_ns / $window_ns))}]
    set pins [get_pins -quiet -of_objects $net]
    if {[llength $pins] > 0} {
      set_power_activity -pins $pins -density $density -duty $duty
    }
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] eq "input" && [get_full_name $port] ni $clock_ports} {
        set_power_activity -input_ports $port -density $density -duty $duty
      }
    }
    incr annotated
  }
  set unused [expr {[dict size $rows] - [dict size $used]}]
  puts "Activity: $annotated nets annotated, $tree tree nets left to the clock,\
    [llength $missing] nets without a row left to propagation ([lrange $missing 0 4]), $unused rows unused"
  dict create annotated $annotated tree $tree missing [llength $missing] unused $unused missing_nets $missing
}
