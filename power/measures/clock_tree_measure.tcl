# Timing of a clock tree variant

set stage_corners {slow fast}
set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(SIGNOFF_MODE)
source flow/open.tcl
source flow/settings/back_end.tcl
source flow/settings/$::env(LEVEL)_back_end.tcl
source power/measures/clock_tree_figures.tcl
set mode $::SIGNOFF_MODE
set stage $::env(MEASURE_STAGE)
set routed [expr {$stage eq "routed"}]

# Time on the extracted or estimated wires
load_parasitics
progress "$stage timing in mode $mode"

# Report slack, limits and the clock network
report_slacks $mode
report_limits $mode
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_cell_area $stage
report_clock_network $stage slow $routed

# Write the slack of every end for the comparison with the baseline
foreach {scene check} {slow max slow min fast min} {
  set file [file join $build_dir reports ends_${stage}_${mode}_${scene}_$check.txt]
  set handle [open $file w]
  set paths [find_timing_paths -path_delay $check -scenes $scene -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path $paths {
    puts $handle "[get_full_name [get_property $path endpoint]] [format %.3f [get_property $path slack]]"
  }
  close $handle
  progress "wrote [llength $paths] ends of $check at $scene to $file"
  if {[llength $paths] == 0} {
    fail "no $check ends at $scene"
  }
}

# Report insertion delay and skew last, because it removes the derates
report_insertion $stage.$mode
progress "$stage timing in mode $mode done"
