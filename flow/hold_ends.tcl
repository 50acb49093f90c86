# Hold ends by kind

# Name the kind of a pin: a port, a macro's pin or a cell's pin
proc hold_end_kind {name} {
  set iterm [[ord::get_db_block] findITerm $name]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return "port [regsub {\[.*} $name {}]"
  }
  set master [[$iterm getInst] getMaster]
  set pin [regsub {\[.*} [[$iterm getMTerm] getName] {}]
  if {[$master isBlock]} {
    return "[$master getName] $pin"
  }
  if {[$master isSequential]} {
    return "register $pin"
  }
  return "[$master getName] $pin"
}

# Count the ends under a hold slack at each corner, by end and start kind
proc report_hold_ends {limit} {
  foreach scene [sta::scenes] {
    set counts [dict create]
    set worst [dict create]
    set paths [find_timing_paths -path_delay min -scene [$scene name] -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $limit]
    foreach path $paths {
      set slack [get_property $path slack]
      set key "[hold_end_kind [get_full_name [get_property $path endpoint]]] <- [hold_end_kind [get_full_name [get_property $path startpoint]]]"
      dict incr counts $key
      if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
        dict set worst $key $slack
      }
    }
    puts [format "Hold ends under %.1f ps at %s: %d" $limit [$scene name] [llength $paths]]
    foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
      puts [format "  %-60s %5d  worst %7.1f ps" $key $count [dict get $worst $key]]
    }
  }
}
