# Hold padding at the input ports' registers

# Pad each end that an input port reaches until its hold slack is at least
# the margin at every corner, one delay buffer in front of the end per round.
# The wires of the new nets are estimated from the placement, or from the
# global routes after routing.
proc pad_port_hold {margin {wires -placement} {prefix hold_port}} {
  global port_hold_buffer
  set added 0
  for {set round 1} {$round <= 6} {incr round} {
    set ends {}
    foreach scene [sta::scenes] {
      set paths [find_timing_paths -from [all_inputs] -path_delay min -scene [$scene name] \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
      foreach path $paths {
        set end [get_full_name [get_property $path endpoint]]
        if {[[ord::get_db_block] findITerm $end] ne "NULL"} {
          dict set ends $end 1
        }
      }
    }
    if {[dict size $ends] == 0} {
      break
    }
    foreach end [dict keys $ends] {
      incr added
      insert_buffer -buffer_cell $port_hold_buffer -load_pins [get_pins $end] \
        -buffer_name $prefix$added -net_name $prefix$added
    }
    estimate_parasitics $wires
    puts [format "Port hold round %d: %d ends under %.1f ps padded" $round [dict size $ends] $margin]
  }
  puts "Port hold buffers added: $added"
}
