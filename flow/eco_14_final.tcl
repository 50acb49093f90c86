# Final database of a metal-only change

set stage_corners {slow fast}
set ::clock_tree_built 1
source flow/open.tcl
source flow/settings/back_end.tcl
foreach settings_file [level_settings _back_end] {
  source $settings_file
}
set block [ord::get_db_block]
check_placement

# Check the rules of the whole layout
drt::check_drc -output_file $build_dir/reports/final_drc.rpt
set report [open $build_dir/reports/final_drc.rpt]
set violations [regexp -all -line {violation type} [read $report]]
close $report
puts "Rule violations: $violations"
if {$violations > 0} {
  error "the change leaves $violations rule violations (reports/final_drc.rpt)"
}
check_antennas

# Save before extraction
write_def $::env(STAGE_OUTPUT).def
write_db $::env(STAGE_OUTPUT).odb
write_verilog $build_dir/6_final.v

# Extract the final wires and report the design
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef
read_sdc $::env(SDC_FILE)
source flow/stage_report.tcl

# Report the slew, load and fanout of every net whose pins changed
set touched_file [open $::env(ECO_TOUCHED)]
set touched [split [string trim [read $touched_file]] "\n"]
close $touched_file
set limit_violations 0
puts "Touched nets: slew (ps), capacitance (fF) and fanout against their limits"
foreach name $touched {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    error "touched net $name is not in the design"
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set fanout [llength $loads]
  set worst_slew 0.0
  foreach pin [concat $driver $loads] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
    }
  }
  set capacitance [get_property $net capacitance]
  puts [format "  %-40s slew %6.1f  capacitance %6.2f  fanout %3d" $name $worst_slew $capacitance $fanout]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
set limit_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
puts "Slew, capacitance and fanout violations: $limit_violations"
if {$limit_violations > 0} {
  error "the change breaks $limit_violations slew, capacitance or fanout limits"
}
