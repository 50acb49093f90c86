# Flat timing of the array at one corner and mode

source flow/settings/common.tcl
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)

# Read the corner's cells and the SRAMs' single view
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
foreach lib $sram_libs {
  read_liberty $lib
}

# Link the top with every tile as its own netlist
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design qpa_array
set tiles [get_cells -filter "ref_name == qpa_tile" *]
puts "FLAT tiles [llength $tiles]"

# Read each level's parasitics, the tile's into every copy
read_spef $::env(TOP_SPEF)
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
}

# Count the drivers with loads that the parasitics leave out
# Spare cells and unused ports drive no load and have no parasitics, so
# only a driver whose net has a load is counted.
set listing $::env(CHECK_WORK)/unannotated_$::env(CHECK_SOURCE)_${corner}_${mode}.txt
report_parasitic_annotation -report_unannotated > $listing
set stream [open $listing r]
set drivers 0
set loaded {}
foreach line [split [read $stream] "\n"] {
  if {![string match " *" $line]} {
    continue
  }
  set name [string trim $line]
  incr drivers
  if {[string first / $name] >= 0} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } else {
    set net [get_nets -quiet -of_objects [get_ports $name]]
  }
  if {![llength $net]} {
    continue
  }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads]} {
    lappend loaded $name
  }
}
close $stream
puts "FLAT annotated $drivers [llength $loaded] [lrange $loaded 0 3]"

# Apply the mode's constraints
# Clocks are propagated only once both levels have their trees.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built $::env(CHECK_PROPAGATED)
read_sdc $::env(CHECK_SDC)
foreach clock [all_clocks] {
  puts "FLAT period [get_name $clock] [format %.1f [get_property $clock period]]"
}

# Sort the register pins into top and tiles
# A tile's cells carry the tile's name and a slash before their own.
proc in_tile {pin} {
  set name [get_full_name $pin]
  return [expr {[string first / [string range $name 0 [string last / $name]-1]] >= 0}]
}
foreach kind {clock data} {
  set top_${kind}_pins {}
  set tile_${kind}_pins {}
  foreach pin [all_registers -${kind}_pins] {
    if {[in_tile $pin]} {
      lappend tile_${kind}_pins $pin
    } else {
      lappend top_${kind}_pins $pin
    }
  }
}
set tile_outputs [get_pins -of_objects $tiles -filter "direction == output"]
puts "FLAT registers [llength $top_clock_pins] [llength $tile_clock_pins]"

# Report the worst slack of a group of paths
proc report_group {name delay arguments} {
  set ends [find_timing_paths -path_delay $delay -sort_by_slack {*}$arguments]
  if {![llength $ends]} {
    puts "FLAT $name $delay none"
    return
  }
  set worst [lindex $ends 0]
  puts "FLAT $name $delay [format %.2f [get_property $worst slack]]\
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]"
  report_checks -path_delay $delay -format full_clock_expanded -fields {slew cap fanout} \
    -digits 2 {*}$arguments
}

# Check every group at both edges
set top_starts [concat $top_clock_pins [all_inputs]]
set top_ends [concat $top_data_pins [all_outputs]]
foreach delay {max min} {
  report_group all $delay {}
  report_group between_tiles $delay [list -from $tile_clock_pins -through $tile_outputs -to $tile_data_pins]
  report_group top_to_tiles $delay [list -from $top_starts -to $tile_data_pins]
  report_group tiles_to_top $delay [list -from $tile_clock_pins -to $top_ends]
  report_group stream_inputs $delay [list -from [get_ports -filter "direction == input" {s_axis_* m_axis_tready}]]
  report_group stream_outputs $delay [list -to [get_ports -filter "direction == output" {m_axis_* s_axis_tready}]]
}

# List slew, capacitance and fanout misses
report_check_types -violators -max_slew -max_capacitance -max_fanout

# Measure the clock arrival at every flip-flop
# Each arrival is the mean of the early and late figures, so that the 5%
# derate of the timing checks is left out of the insertion delay.
set unclocked 0
set flops 0
set arrivals [dict create]

# Leave the divider out of the skew, because it makes cfg_clk and is clocked
# early on purpose so that the control registers land with the core ones
set clock_makers {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    foreach cell [get_fanin -to $source -flat -only_cells] {
      if {[get_property $cell is_sequential]} {
        lappend clock_makers [get_full_name $cell]
      }
    }
  }
}
puts "FLAT clock makers [lsort -unique $clock_makers]"

foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] is_macro]} {
    continue
  }
  if {[get_full_name [get_cells -of_objects $pin]] in $clock_makers} {
    continue
  }
  incr flops
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} {
    # A spare flop holds no state of the design, and a fix that takes one
    # gives it the clock that it needs, so it is not counted as unclocked
    if {![regexp {(^|/)spare_} [get_full_name [get_cells -of_objects $pin]]]} {
      incr unclocked
    }
    continue
  }
  if {!$::clock_tree_built} {
    continue
  }
  set names [lmap clock $clocks {get_name $clock}]
  set name [expr {"cfg_clk" in $names ? "cfg_clk" : [lindex $names 0]}]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  dict lappend arrivals $name [list [expr {($early + $late) / 2.0}] [get_full_name $pin]]
}
puts "FLAT flops $flops $unclocked"
dict for {name list} $arrivals {
  set sorted [lsort -real -index 0 $list]
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  puts "FLAT insertion $name [llength $sorted] [format %.2f $earliest] $earliest_pin\
    [format %.2f $latest] $latest_pin"
}
report_clock_skew
puts "FLAT end"
