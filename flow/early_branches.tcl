# Early clock branches

# Center of an instance pin in database units
proc pin_center {pin} {
  set box [$pin getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Mean late and early arrival at a list of clock pins
proc mean_arrival {pins} {
  set late 0.0
  set early 0.0
  foreach pin $pins {
    set late [expr {$late + [get_property $pin arrival_max_rise]}]
    set early [expr {$early + [get_property $pin arrival_min_rise]}]
  }
  list [expr {$late / [llength $pins]}] [expr {$early / [llength $pins]}]
}

# Lengthen a branch by one buffer ahead of its driver, half way to the root
proc add_branch_stage {driver name} {
  global root_x root_y early_branch_buffer branch_stages
  lassign [pin_center [$driver findITerm A]] x y
  set location [list [ord::dbu_to_microns [expr {($x + $root_x) / 2}]] \
    [ord::dbu_to_microns [expr {($y + $root_y) / 2}]]]
  dict incr branch_stages $name
  set stage [dict get $branch_stages $name]
  if {$stage > 40} {
    error "the $name branch needs over 40 stages"
  }
  insert_buffer -buffer_cell $early_branch_buffer -load_pins [get_pins [$driver getName]/A] \
    -location $location -buffer_name ${name}_delay$stage -net_name ${name}_delay$stage
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set branch_stages [dict create]
set root [$block findNet core_clk]
set root_box [[lindex [[lindex [$root getBTerms] 0] getBPins] 0] getBBox]
set root_x [$root_box xMin]
set root_y [$root_box yMin]

# Find the mean arrival of the top's own core_clk registers
set cfg_pins [all_registers -clock cfg_clk -clock_pins -edge_triggered]
set cfg_registers [lmap pin $cfg_pins {get_full_name [$pin instance]}]
set core_pins {}
foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
  set name [get_full_name [$pin instance]]
  if {[get_property [$pin instance] is_macro] || [string match $divider_pattern $name] || $name in $cfg_registers} {
    continue
  }
  lappend core_pins $pin
}
lassign [mean_arrival $core_pins] late_mean early_mean
puts [format "Top registers: %d, mean arrival %.1f late, %.1f early" [llength $core_pins] $late_mean $early_mean]

# Hang the SRAMs on a branch of their own from the root
# Each SRAM gets a buffer at its clock pin, fed by one driver between
# their columns, and the branch grows until the SRAMs lead the registers by at most
# the set lead at the fast corner, so that their inputs need less hold
# padding. The SRAM view gives one clock-to-output time at every corner while
# the tree slows down, so the lead at the slow corner is bounded too, or the
# registers that take the read data would miss hold there.
set sum_x 0
set sum_y 0
foreach name $srams {
  lassign [pin_center [[$block findInst $name] findITerm $sram_clock_pin]] x y
  incr sum_x $x
  incr sum_y $y
}
set mean_x [expr {$sum_x / [llength $srams]}]

# Put the driver in the middle of the channel between SRAM columns nearest
# their mean clock pin, east on a tie, toward the registers. Left to the
# legalizer, it landed at a channel's edge, where the rows' rails meet no via
# stack, and gave the top its worst IR drop.
set columns {}
foreach name $srams {
  set box [[$block findInst $name] getBBox]
  lappend columns [list [$box xMin] [$box xMax]]
}
set columns [lsort -integer -index 0 $columns]
set column_end [lindex $columns 0 1]
set narrowest_channel [ord::microns_to_dbu [expr {2 * $sram_halo + 2.0}]]
set best_distance {}
foreach column [lrange $columns 1 end] {
  lassign $column left right
  if {$left - $column_end >= $narrowest_channel} {
    set middle [expr {($column_end + $left) / 2}]
    if {$best_distance eq "" || abs($middle - $mean_x) <= $best_distance} {
      set best_distance [expr {abs($middle - $mean_x)}]
      set driver_x $middle
    }
  }
  set column_end [expr {max($column_end, $right)}]
}
set center [list [ord::dbu_to_microns $driver_x] [ord::dbu_to_microns [expr {$sum_y / [llength $srams]}]]]
set sram_net [odb::dbNet_create $block sram_clock]
foreach name $srams {
  if {$sram_clock_gate eq ""} {
    [[$block findInst $name] findITerm $sram_clock_pin] connect $sram_net
  } else {
    [[$block findInst [sram_gate_name $name]] findITerm $sram_gate_clock_pin] connect $sram_net
  }
}
set driver [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_driver] sram_clock_driver]
[$driver findITerm Y] connect $sram_net
[$driver findITerm A] connect $root
$driver setLocation {*}[lmap coordinate $center {ord::microns_to_dbu $coordinate}]
$driver setPlacementStatus PLACED

# Put a buffer at each SRAM clock pin, or move the SRAM's own clock gate there
# The SRAM's clock pin takes 25 fF, on which the wrapper's ICGx1 gave 0.41 ns
# of slew at SS, so the gate takes the drive of the buffer it replaces.
foreach name $srams {
  lassign [pin_center [[$block findInst $name] findITerm $sram_clock_pin]] x y
  if {$sram_clock_gate ne ""} {
    set gate [$block findInst [sram_gate_name $name]]
    $gate swapMaster [[ord::get_db] findMaster $sram_clock_gate_cell]
    $gate setLocation [expr {$x - [[$gate getMaster] getWidth]}] $y
    $gate setPlacementStatus PLACED
    continue
  }
  set base [string map {. _ [ _ ] _ \\ {}} $name]
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins $name/$sram_clock_pin] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name ${base}_clock_buffer -net_name ${base}_clock
}
estimate_parasitics -placement
set sram_pins [lmap name $srams {get_pins $name/$sram_clock_pin}]
while {1} {
  lassign [mean_arrival $sram_pins] sram_late sram_early
  set lead [expr {$early_mean - $sram_early}]
  set slow_lead [expr {$late_mean - $sram_late}]
  if {$lead <= $sram_clock_lead + $half_stage && $slow_lead <= $sram_clock_slow_lead} {
    break
  }
  add_branch_stage $driver sram_clock
}
puts [format "SRAM branch: lead %.1f at the fast corner, %.1f at the slow corner" $lead $slow_lead]

# Hang the divider on a branch of its own from the root
# cfg_clk comes out of the divider, its bypass mux and a tree of its own, so
# the divider is clocked early by that much to bring the cfg_clk registers
# level with the core_clk ones.
foreach inst [$block getInsts] {
  if {[string match $divider_pattern [$inst getName]]} {
    set divider $inst
  }
}
set divider_clock [$divider findITerm CLK]
lassign [pin_center $divider_clock] x y
$divider_clock disconnect
set divider_net [odb::dbNet_create $block divider_clock]
$divider_clock connect $divider_net
set driver [odb::dbInst_create $block [[ord::get_db] findMaster $early_branch_buffer] divider_clock_driver]
[$driver findITerm Y] connect $divider_net
[$driver findITerm A] connect $root
$driver setLocation $x $y
$driver setPlacementStatus PLACED
estimate_parasitics -placement
while {1} {
  set gap [expr {$late_mean - [lindex [mean_arrival $cfg_pins] 0]}]
  if {$gap <= $half_stage} {
    break
  }
  add_branch_stage $driver divider_clock
}
puts [format "Divider branch: cfg_clk registers %.1f from the core_clk mean at the slow corner" [expr {-$gap}]]

# Hang the scan bypass on a branch of its own from the root
# In shift mode the mux passes core_clk straight to the cfg_clk tree. Its
# clock input is delayed to just ahead of the divided clock, so that the
# cfg_clk registers stay level with the others in both modes. The lead is
# set at the slow corner, because the buffers of the branch gain on the
# divider's clock-to-output at the fast one.
foreach inst [$block getInsts] {
  if {[string match $bypass_mux_pattern [$inst getName]]} {
    set mux $inst
  }
}
set bypass_clock [$mux findITerm $bypass_clock_pin]
$bypass_clock disconnect
set bypass_net [odb::dbNet_create $block bypass_clock]
$bypass_clock connect $bypass_net
lassign [pin_center $bypass_clock] x y
set driver [odb::dbInst_create $block [[ord::get_db] findMaster $early_branch_buffer] bypass_clock_driver]
[$driver findITerm Y] connect $bypass_net
[$driver findITerm A] connect $root
$driver setLocation $x $y
$driver setPlacementStatus PLACED
estimate_parasitics -placement
set divided_arrival [get_property [get_pins [$mux getName]/$divided_clock_pin] arrival_max_rise]
while {1} {
  set gap [expr {$divided_arrival - [get_property [get_pins [$mux getName]/$bypass_clock_pin] arrival_max_rise]}]
  if {$gap <= $bypass_clock_lead + $half_stage} {
    break
  }
  add_branch_stage $driver bypass_clock
}
puts [format "Bypass branch: %.1f from the divided clock at the slow corner" [expr {-$gap}]]
