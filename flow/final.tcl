# Final database

set stage_corners {slow fast}
set ::clock_tree_built 1
source flow/open.tcl
source flow/settings/back_end.tcl
foreach settings_file [level_settings _back_end] {
  source $settings_file
}

# Raise thresholds where timing allows
# The swaps keep every footprint and pin, so the routes stay as they are.
if {$raise_threshold} {
  source flow/raise_threshold.tcl
}

# Fill the rows and join the fillers to the supplies
# Plain fillers only, because decaps laid after routing can break spacing to wires.
filler_placement $filler_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

# Check the rules once more
drt::check_drc -output_file $build_dir/reports/final_drc.rpt
set report [open $build_dir/reports/final_drc.rpt]
set violations [regexp -all -line {violation type} [read $report]]
close $report
puts "Rule violations: $violations"

# Save before extraction, which drops the router's patches
write_def $::env(STAGE_OUTPUT).def
write_db $::env(STAGE_OUTPUT).odb
write_verilog $build_dir/6_final.v

# Extract the final wires and report the design
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef
read_sdc $::env(SDC_FILE)
source flow/stage_report.tcl
