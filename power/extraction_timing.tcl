# Setup slack with one extraction

source power/measures/vt_session.tcl

# Write the worst slack of each scene
set stream [open $::env(TIMING_OUT) w]
puts $stream "scene\tcheck\tworst_slack_ps"
foreach scene $setup_scenes {
  set slack [worst_slack -max -scene $scene]
  puts $stream "$scene\tsetup\t$slack"
  puts [format "extraction timing: %s setup %.2f ps" $scene $slack]
}
foreach scene $hold_scenes {
  set slack [worst_slack -min -scene $scene]
  puts $stream "$scene\thold\t$slack"
  puts [format "extraction timing: %s hold %.2f ps" $scene $slack]
}
close $stream
report_checks -path_delay max -scenes func_slow -format end -endpoint_count 5
