# Early branch of the input ports' registers

# Take the registers that an input port reaches through buffers alone off
# the clock net before the tree is built
# Only registers on the free clock are taken, because one behind a clock
# gate must stay behind it.
proc detach_input_registers {} {
  global input_branch_ports input_registers
  set block [ord::get_db_block]
  set root [$block findNet core_clk]
  set input_registers {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      continue
    }
    set listed 0
    foreach pattern $input_branch_ports {
      if {[string match $pattern [$bterm getName]]} {
        set listed 1
      }
    }
    if {!$listed} {
      continue
    }
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match INV* $master]} {
          lappend nets [[$inst findITerm Y] getNet]
        } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"
                  && [[$inst findITerm CLK] getNet] eq $root} {
          lappend input_registers [$inst getName]
        }
      }
    }
  }
  set input_registers [lsort -unique $input_registers]
  foreach name $input_registers {
    [[$block findInst $name] findITerm CLK] disconnect
  }
  puts "Input port registers taken off the clock net: [llength $input_registers]"
}

# Hang them on a branch of their own from the root after the tree
# The branch gets a tree of its own and grows until the registers lead the
# top's others by the set lead at the fast corner. An input port's hold
# counts from the mean arrival with no delay outside, so a register that
# is clocked at the mean or later needs a hold buffer chain on every bit.
proc hang_input_registers {} {
  global input_registers input_clock_driver input_clock_lead half_stage
  global clock_buffers clock_root_buffer clock_sink_cluster_size clock_sink_cluster_diameter
  global clock_tree_tool_options core_pins
  set block [ord::get_db_block]
  set root [$block findNet core_clk]

  # Put the driver at the middle of the registers
  set sum_x 0
  set sum_y 0
  set net [odb::dbNet_create $block input_clock]
  foreach name $input_registers {
    set inst [$block findInst $name]
    [$inst findITerm CLK] connect $net
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $input_registers]
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster $input_clock_driver] input_clock_driver]
  [$driver findITerm Y] connect $net
  [$driver findITerm A] connect $root
  $driver setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $driver setPlacementStatus PLACED

  # Build the branch's own tree below its driver
  clock_tree_synthesis -clk_nets input_clock -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_sink_cluster_size \
    -sink_clustering_max_diameter $clock_sink_cluster_diameter {*}$clock_tree_tool_options
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  estimate_parasitics -placement

  # Delay the branch to the lead
  set input_pins [lmap name $input_registers {get_pins $name/CLK}]
  while {1} {
    lassign [mean_arrival $core_pins] late_mean early_mean
    lassign [mean_arrival $input_pins] input_late input_early
    set lead [expr {$early_mean - $input_early}]
    if {$lead <= $input_clock_lead + $half_stage} {
      break
    }
    add_branch_stage $driver input_clock
  }
  puts [format "Input branch: %d registers lead by %.1f at the fast corner" $count $lead]
}
