# Figures of one routed copy

source power/measures/vt_session.tcl
set label $::env(FIGURES_LABEL)

# Time and price the copy
read_workload
set rows [figure_rows]
write_rows $rows [file join $build_dir $label.figures.tsv]
write_placements [file join $build_dir $label.places.tsv]
foreach row $rows {
  puts "FIGURE $label [join $row { }]"
}

# Show the worst paths of each scene
foreach scene $setup_scenes {
  report_checks -path_delay max -scenes $scene -format end -endpoint_count 3
}
foreach scene $hold_scenes {
  report_checks -path_delay min -scenes $scene -format end -endpoint_count 3
}
report_check_types -max_slew -max_capacitance -max_fanout -scenes $timing_scenes
