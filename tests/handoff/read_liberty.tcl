# Read-back of a Liberty view

read_liberty $::env(HANDOFF_LIBERTY)

# Print each cell and pin as the timer sees them
foreach library [get_libs *] {
  set name [get_name $library]
  foreach cell [get_lib_cells $name/*] {
    set cell_name [get_name $cell]
    puts "LIBERTY cell $name $cell_name"
    foreach pin [get_lib_pins $name/$cell_name/*] {
      puts "LIBERTY pin $name $cell_name [get_name $pin] [get_property $pin direction]"
    }
  }
}
puts "LIBERTY end"
