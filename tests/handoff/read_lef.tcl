# Read-back of a LEF abstract

read_lef $::env(HANDOFF_TECH_LEF)
read_lef $::env(HANDOFF_LEF)

# Print the macro as the router sees it
set master [[ord::get_db] findMaster $::env(HANDOFF_MACRO)]
if {$master eq "NULL"} {
  error "no macro $::env(HANDOFF_MACRO) in $::env(HANDOFF_LEF)"
}
puts [format "LEF macro %s %.3f %.3f %d" [$master getName] [ord::dbu_to_microns [$master getWidth]] \
  [ord::dbu_to_microns [$master getHeight]] [llength [$master getMTerms]]]
puts "LEF end"
