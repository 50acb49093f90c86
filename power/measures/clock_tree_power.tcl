# Workload power of a clock tree variant

set stage_corners {typical}
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
source flow/open.tcl
source flow/settings/back_end.tcl
source flow/settings/$::env(LEVEL)_back_end.tcl
source power/activity.tcl
source power/measures/clock_tree_figures.tcl
source power/measures/clock_tree_activity.tcl

# Time on the extracted or estimated wires at the typical corner
load_parasitics
progress "power of $::env(STAGE_INPUT) at TT"

# Annotate the workload
# The release database can also take the table as a whole, which checks
# that both readers agree on the data nets.
set network [clock_network core_clk]
set tree_nets {}
foreach inst [dict get $network cells] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend tree_nets [[$iterm getNet] getName]
    }
  }
}
set loader [expr {[info exists ::env(ACTIVITY_LOADER)] ? $::env(ACTIVITY_LOADER) : "tree"}]
if {$loader eq "table"} {
  power_read_activity $::env(ACTIVITY_FILE)
} else {
  set trusted [dict create]
  set handle [open $::env(ACTIVITY_TRUSTED_NETS)]
  foreach name [split [string trim [read $handle]] \n] {
    dict set trusted $name 1
  }
  close $handle
  if {[dict size $trusted] == 0} {
    fail "no nets in $::env(ACTIVITY_TRUSTED_NETS)"
  }
  set counts [clock_tree_read_activity $::env(ACTIVITY_FILE) $tree_nets $trusted]
  foreach key {annotated tree missing unused} {
    put_figure activity.$key [dict get $counts $key]
  }
}

# Report the power by group
set text [capture_report {report_power -digits 6}]
puts $text
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]} {
    fail "no $group row in the power report"
  }
  set key [string tolower $group]
  put_figure power.$loader.$key.internal_mw [format %.5f [expr {$internal * 1e3}]]
  put_figure power.$loader.$key.switching_mw [format %.5f [expr {$switching * 1e3}]]
  put_figure power.$loader.$key.leakage_mw [format %.6f [expr {$leakage * 1e3}]]
  put_figure power.$loader.$key.total_mw [format %.5f [expr {$total * 1e3}]]
}

# Sum the power of a list of cells from the per-cell report
proc cells_power {cells} {
  set names [dict create]
  foreach cell $cells {
    dict set names [string map {\\ ""} [get_full_name $cell]] 1
  }
  set text [capture_report [list report_power -instances $cells -digits 8]]
  set sum 0.0
  set rows 0
  foreach line [split $text \n] {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 5 && [dict exists $names [string map {\\ ""} [lindex $fields 4]]]
        && [string is double -strict [lindex $fields 3]]} {
      set sum [expr {$sum + [lindex $fields 3]}]
      incr rows
    }
  }
  if {$rows != [dict size $names]} {
    fail "power of $rows cells of [dict size $names] in the per-cell report"
  }
  return $sum
}

# Report the tree's own cells and the clock gates
foreach kind {cells gates} {
  set cells [lmap inst [dict get $network $kind] {sta::db_inst_to_sta $inst}]
  put_figure power.$loader.tree_$kind.total_mw [format %.5f [expr {[cells_power $cells] * 1e3}]]
}

# Report the cells that drive nets without a row
# Their power rests on activity propagated from their inputs, not on the workload.
if {$loader ne "table"} {
  set drivers [dict create]
  foreach name [dict get $counts missing_nets] {
    foreach pin [get_pins -quiet -of_objects [get_nets $name] -filter "direction==output"] {
      dict set drivers [get_full_name [$pin instance]] [$pin instance]
    }
  }
  set sum 0.0
  if {[dict size $drivers] > 0} {
    set sum [cells_power [dict values $drivers]]
  }
  put_figure power.$loader.propagated_drivers.count [dict size $drivers]
  put_figure power.$loader.propagated_drivers.total_mw [format %.5f [expr {$sum * 1e3}]]
}

# Report the slowest edge at a register clock pin
set worst_slew 0.0
set worst_pin ""
foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
  if {[get_property [$pin instance] is_macro]} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
if {$worst_pin eq ""} {
  fail "no slew at the register clock pins"
}
put_figure typical.clock_pin_slew_ps [format %.2f $worst_slew]
progress "slowest register clock edge at TT: [format %.1f $worst_slew] ps at $worst_pin"
