# Buffer removal trials

source power/measures/buffers_session.tcl
set out_dir $::env(BUFFERS_DIR)
file mkdir $out_dir
load_level $::env(BUFFERS_DB) $::env(BUFFERS_PLAIN_SPEF)
index_spef $::env(BUFFERS_PLAIN_SPEF)
set block [ord::get_db_block]

# Set the floors with a guard
# Routed wires differ somewhat from the merged sections, so the trials keep
# this much above the floors that the routed copy is judged by.
set setup_guard [expr {[info exists ::env(BUFFERS_SETUP_GUARD)] ? $::env(BUFFERS_SETUP_GUARD) : 0.0}]
set hold_guard [expr {[info exists ::env(BUFFERS_HOLD_GUARD)] ? $::env(BUFFERS_HOLD_GUARD) : 0.0}]
set_floors [check_worst_slacks] $setup_guard $hold_guard
progress "guards for the trials: setup $setup_guard ps, hold $hold_guard ps, detour factors $estimate_detour"

# Units that broke a routed check in an earlier round
set excluded [dict create]
if {[info exists ::env(BUFFERS_EXCLUDE)] && [file exists $::env(BUFFERS_EXCLUDE)]} {
  set stream [open $::env(BUFFERS_EXCLUDE)]
  foreach line [split [read $stream] "\n"] {
    if {$line eq ""} {
      continue
    }
    set fields [split $line "\t"]
    if {[llength $fields] != 2} {
      error "buffers: unreadable line '$line' in $::env(BUFFERS_EXCLUDE)"
    }
    dict set excluded {*}$fields
  }
  close $stream
}
progress "[dict size $excluded] units are left out after routed checks"

# Record the baseline
set baseline [timing_figures]
write_figures $baseline $out_dir/screen_baseline.tsv
foreach check [dict keys $baseline] {
  if {$check ne "limits"} {
    progress [format "baseline %s worst %.2f ps, %d endpoints under the floor" $check \
      [dict get $baseline $check worst] [dict size [dict get $baseline $check low]]]
  }
}
progress "baseline limit violations: [llength [dict get $baseline limits]]"

# Find the candidates
# Port buffers stay, because sign-off wants a buffer on every switching input
# and the flow marks them dont_touch. Clock network cells stay too, and so do
# cells that the RTL or an earlier ECO placed by name. The inverter in front
# of a pair is held to the same rules as the one behind.
proc port_net {net} {
  return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
}

proc clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pin [sta::db_to_sta_pin $iterm]
    if {$pin ne "NULL" && $pin ne "" && [sta::is_clock $pin]} {
      return 1
    }
  }
  return 0
}

proc kept_reason {inst} {
  set name [$inst getName]
  if {[string match *port_buffer* $name] || [string match scan_out_buffer_* $name]} {
    return port_buffer
  }
  if {[string match clkbuf* $name] || [clock_cell $inst]} {
    return clock_tree
  }
  if {[string match u_* $name] || [string match *.u_* $name] || [string match eco_* $name]} {
    return placed_by_name
  }
  if {[$inst isDoNotTouch]} {
    return dont_touch
  }
  return ""
}

set candidates {}
set kept [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  if {$cell eq "" || $cell eq "NULL"} {
    continue
  }
  if {![sta::LibertyCell_is_buffer $cell] && ![sta::LibertyCell_is_inverter $cell]} {
    continue
  }
  set reason [kept_reason $inst]
  if {$reason ne ""} {
    dict incr kept $reason
    continue
  }
  set shape [unit_shape $name]
  if {[dict size $shape] == 0} {
    continue
  }
  foreach unit_inst [lrange [dict get $shape cells] 1 end] {
    if {$reason eq ""} {
      set reason [kept_reason $unit_inst]
    }
  }
  if {$reason ne ""} {
    dict incr kept "front $reason"
    continue
  }
  set near_port 0
  foreach net [concat [dict get $shape changed] [dict get $shape emptied] [list [dict get $shape target]]] {
    if {[port_net $net]} {
      set near_port 1
    }
  }
  if {$near_port} {
    dict incr kept on_port_net
    continue
  }
  set names {}
  set area 0.0
  foreach unit_inst [dict get $shape cells] {
    lappend names [$unit_inst getName]
    set master [$unit_inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  lappend candidates [list $name [unit_kind $names] $area $names]
}
set stream [open $out_dir/kept.tsv w]
dict for {reason count} $kept {
  progress "kept $count buffers and inverters: $reason"
  puts $stream "$reason\t$count"
}
close $stream
set kind_counts [dict create]
foreach candidate $candidates {
  dict incr kind_counts [lindex $candidate 1]
}
progress "[llength $candidates] candidates: $kind_counts"

# Try the largest units first
set candidates [lsort -real -decreasing -index 2 [lsort -index 0 $candidates]]

# Try each unit on the design as it stands
# A unit is cut, its changed nets get merged sections and the design is
# judged. A refused unit is mended and its nets get back the parasitics they
# had, and the worst slacks must then come back exactly.
set results {}
set accepted 0
set tried 0
set trial_spef $out_dir/trial.spef
foreach candidate $candidates {
  lassign $candidate name kind area names
  if {[dict exists $excluded $name]} {
    lappend results [list $name $kind $names refused "routed check of round [dict get $excluded $name]"]
    continue
  }
  set shape [unit_shape $name]
  if {[dict size $shape] == 0} {
    lappend results [list $name $kind $names skipped "no longer a buffer or inverter pair"]
    continue
  }
  set cells {}
  foreach inst [dict get $shape cells] {
    lappend cells [$inst getName]
  }
  set kind [unit_kind $cells]
  set reason ""
  foreach inst [dict get $shape cells] {
    if {$reason eq ""} {
      set reason [kept_reason $inst]
    }
  }
  if {$reason ne ""} {
    lappend results [list $name $kind $cells skipped "holds a kept cell ($reason)"]
    continue
  }
  set nets [concat [dict get $shape changed] [dict get $shape emptied]]
  set near_port 0
  foreach net [concat $nets [list [dict get $shape target]]] {
    if {[port_net $net]} {
      set near_port 1
    }
  }
  if {$near_port} {
    lappend results [list $name $kind $cells skipped "on a port net"]
    continue
  }
  incr tried
  set before [check_worsts]
  set saved {}
  foreach net $nets {
    set pair [net_section [$net getName]]
    if {[llength $pair] == 2} {
      lappend saved $pair
    }
  }
  set sections [merged_sections $shape]
  cut_unit $shape
  read_sections [dict values $sections] $trial_spef
  set reasons [judge $baseline 1]
  if {[llength $reasons] == 0} {
    incr accepted
    dict for {key pair} $sections {
      dict set net_sections $key $pair
    }
    foreach net [dict get $shape emptied] {
      dict set net_sections [plain_name [$net getName]] {}
    }
    lappend results [list $name $kind $cells removed [[dict get $shape target] getName]]
  } else {
    mend_unit $shape
    read_sections $saved $trial_spef
    set after [check_worsts]
    foreach value $before again $after {
      if {abs($value - $again) > 0.001} {
        error "buffers: mending $name gave worst slacks $after, not $before"
      }
    }
    lappend results [list $name $kind $cells refused [lindex $reasons 0]]
  }
  if {$tried % 100 == 0} {
    progress "tried $tried units, removed $accepted"
  }
}
progress "tried $tried units, removed $accepted"

# Check the end state in full
set reasons [judge $baseline]
if {[llength $reasons] > 0} {
  error "buffers: the end state of the trials fails: [lrange $reasons 0 9]"
}
write_figures [timing_figures] $out_dir/screen_final.tsv

# Write the trials
set stream [open $out_dir/trials.tsv w]
puts $stream "unit\tkind\tcells\tresult\tnote"
foreach result $results {
  lassign $result name kind cells outcome note
  puts $stream [join [list $name $kind [join $cells ,] $outcome $note] "\t"]
}
close $stream
set summary [dict create]
foreach result $results {
  lassign $result name kind cells outcome
  dict incr summary "$kind $outcome"
  if {$outcome eq "removed"} {
    dict incr summary "$kind cells_removed" [llength $cells]
  }
}
dict for {key count} $summary {
  progress "summary $key $count"
}
progress "wrote $out_dir/trials.tsv"
