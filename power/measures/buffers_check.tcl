# Timing check of a buffer removal

source power/measures/buffers_session.tcl
set role $::env(CHECK_ROLE)
set out_dir $::env(CHECK_DIR)
file mkdir $out_dir
load_level $::env(CHECK_DB) $::env(CHECK_SPEF)
set block [ord::get_db_block]

# Note where every cell stands
proc write_places {path} {
  set stream [open $path w]
  puts $stream "instance\tmaster\tx\ty\torient"
  foreach inst [[ord::get_db_block] getInsts] {
    puts $stream [join [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] "\t"]
  }
  close $stream
}

proc write_summary {path items} {
  set stream [open $path w]
  dict for {key value} $items {
    puts $stream "$key\t$value"
  }
  close $stream
}

set figures_path $out_dir/figures.tsv
if {$role eq "baseline"} {
  set_floors [check_worst_slacks]
  set figures [timing_figures]
  write_figures $figures $figures_path
  write_places $out_dir/places.tsv
  write_summary $out_dir/summary.tsv [dict create cell_area [format %.3f [cell_area]] \
    instances [llength [$block getInsts]]]
  progress "baseline written to $figures_path"
  exit
}

set baseline [read_figures [require_file $::env(CHECK_BASELINE)]]
set baseline_worsts [dict create]
dict for {check item} $timing_checks {
  dict set baseline_worsts $check [dict get $baseline $check worst]
}
set_floors $baseline_worsts
if {$role eq "estimate"} {
  index_spef $::env(CHECK_PLAIN_SPEF)
  lassign [apply_removals $::env(CHECK_TRIALS) 0 1] removed changed emptied unit_nets
  set sections {}
  foreach name $changed {
    lappend sections [net_section $name]
  }
  read_sections $sections $out_dir/merged.spef
  progress "read merged sections of [llength $changed] nets"
  set stream [open $out_dir/removed_cells.txt w]
  puts $stream [join $removed "\n"]
  close $stream
  set stream [open $out_dir/changed_nets.txt w]
  puts $stream [join $changed "\n"]
  close $stream
  set stream [open $out_dir/removed_nets.txt w]
  puts $stream [join $emptied "\n"]
  close $stream
  write_db $out_dir/6_final.odb
  write_def $out_dir/6_final.def
  write_verilog $out_dir/6_final.v
} elseif {$role ne "routed"} {
  error "buffers: unknown check role $role"
}

# Judge and record the figures
set figures [timing_figures]
write_figures $figures $figures_path
write_places $out_dir/places.tsv
foreach check [dict keys $figures] {
  if {$check ne "limits"} {
    progress [format "%s worst %.2f ps (baseline %.2f ps), %d endpoints under the floor (baseline %d)" $check \
      [dict get $figures $check worst] [dict get $baseline $check worst] \
      [dict size [dict get $figures $check low]] [dict size [dict get $baseline $check low]]]
  }
}
report_checks -path_delay max -scenes func_slow -fields {capacitance slew net} -digits 2
report_checks -path_delay min -scenes func_fast -fields {capacitance slew net} -digits 2
report_check_types -max_slew -max_capacitance -max_fanout -violators
set reasons [judge $baseline]
write_summary $out_dir/summary.tsv [dict create cell_area [format %.3f [cell_area]] \
  instances [llength [$block getInsts]] limit_violations [llength [dict get $figures limits]] \
  refusals [llength $reasons]]
foreach reason $reasons {
  progress "refused: $reason"
}

# Name the nets on the worst path to each failing endpoint
# The clock paths count too, because a wire that moves near a clock net moves
# every end behind it. A refusal of the worst setup slack alone takes the
# worst paths of the scene.
set culprit_nets [dict create]
foreach reason $reasons {
  if {[lindex $reason 0] eq "limit"} {
    set pin [get_pins [lindex $reason 2]]
    dict set culprit_nets [get_full_name [get_nets -of_objects $pin]] 1
    continue
  }
  lassign [dict get $timing_checks [lindex $reason 0]] scene side
  if {[lindex $reason 1] eq "worst"} {
    set ends [dict keys [low_ends $scene $side [check_floor [lindex $reason 0]]]]
  } else {
    set ends [list [lindex $reason 1]]
  }
  foreach end $ends {
    set text [sta::with_output_to_variable report {
      report_checks -path_delay $side -scenes $scene -to [get_pins $end] \
        -format full_clock_expanded -fields net -no_line_splits
    }]
    foreach line [split $report "\n"] {
      if {[regexp {^\s+(\S+) \(net\)$} $line -> net]} {
        dict set culprit_nets $net 1
      }
    }
  }
}
set stream [open $out_dir/culprit_nets.txt w]
puts $stream [join [dict keys $culprit_nets] "\n"]
close $stream

if {[llength $reasons] > 0} {
  error "buffers: the $role design fails [llength $reasons] checks"
}
progress "the $role design passes every check against the baseline"
