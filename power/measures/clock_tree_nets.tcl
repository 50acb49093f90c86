# Net names of a database

source flow/open.tcl

# Write every net by the timer's name
set handle [open $::env(NETS_FILE) w]
set count 0
foreach net [get_nets *] {
  puts $handle [get_full_name $net]
  incr count
}
close $handle
if {$count == 0} {
  puts stderr "Error: no nets in $::env(STAGE_INPUT)"
  exit 1
}
puts "Wrote $count net names to $::env(NETS_FILE)"
