# Clock arrival by kind of branch

set stage_corners $::env(CLOCK_CORNER)
set ::clock_tree_built 1
source flow/open.tcl
source flow/settings/back_end.tcl
foreach settings_file [level_settings _back_end] {
  source $settings_file
}
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# Kind of branch that drives a clock net
# A net is gated where an ICG lies between it and the clock port, divided
# behind the cfg_clk divider's clock mux, and input behind the early branch
# of the input ports' registers. SRAM pins and tile pins are kinds of their
# own.
set net_kinds [dict create]
proc net_kind {net} {
  global net_kinds
  set name [$net getName]
  if {[dict exists $net_kinds $name]} {
    return [dict get $net_kinds $name]
  }
  set kind free
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$inst getName] eq "input_clock_driver"} {
      set kind input
      break
    } elseif {[string match ICG* $master]} {
      set kind gated
      set input [$inst findITerm CLK]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set input [$inst findITerm A]
    } else {
      set kind divided
      break
    }
    set upstream [$input getNet]
    if {$upstream ne "NULL"} {
      set above [net_kind $upstream]
      if {$above ne "free"} {
        set kind $above
      }
    }
  }
  dict set net_kinds $name $kind
  return $kind
}

# Arrival of every clock pin of core_clk by kind
set figures [dict create]
foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
  set inst [$block findInst [get_full_name [$pin instance]]]
  set master [[$inst getMaster] getName]
  if {[string match fakeram* $master]} {
    set kind sram
  } elseif {$master eq "qpa_tile"} {
    set kind tile
  } else {
    set kind [net_kind [[$inst findITerm [get_property $pin lib_pin_name]] getNet]]
    if {[info exists divider_pattern] && [string match $divider_pattern [$inst getName]]} {
      set kind divider
    }
  }
  if {$kind eq "gated" && [string match *u_clock_gate* [$inst getName]]} {
    set kind sram
  }
  dict lappend figures $kind [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

# Report count, mean, least and most of each kind
puts [format "Clock arrival at %s (ps): kind, pins, late mean, min, max, early mean, min, max" $stage_corners]
foreach kind [lsort [dict keys $figures]] {
  set values [dict get $figures $kind]
  set late [lmap value $values {lindex $value 0}]
  set early [lmap value $values {lindex $value 1}]
  set count [llength $values]
  puts [format "branch %-8s %6d %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f" $kind $count \
    [expr {[tcl::mathop::+ {*}$late] / $count}] [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
    [expr {[tcl::mathop::+ {*}$early] / $count}] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
}
