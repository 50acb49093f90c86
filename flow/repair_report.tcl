# Placement repair by net

# Open the copy of the scan-stitched placement
# The steps below are those of flow/repair.tcl and flow/detail_place.tcl.
source flow/open.tcl
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
set table_file $report_dir/repair.tsv

# Name every cell by its master
proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc is_repeater {master} {
  return [regexp {^(BUF|INV)} $master]
}

# Input and output signal nets of a cell
proc cell_nets {inst} {
  set in_nets {}
  set out_nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend out_nets $net
    } elseif {[$iterm isInputSignal]} {
      lappend in_nets $net
    }
  }
  return [list $in_nets $out_nets]
}

# Driver of a net: an instance, a port name, or nothing
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  return {none {}}
}

# Unit of an instance name: the text before the first dot
proc name_unit {name} {
  set name [string trimleft $name \\]
  if {[regexp {^(u_[A-Za-z0-9_]+)[.]} $name -> unit]} {
    return $unit
  }
  return ""
}

# Loads of a net and of the repeaters behind it, with what they are
# Walk through buffers and inverters to the first cells that are neither,
# and name the unit that most of those reach and the kind of net: the scan
# enable tree, a clock gate's enable, a clock, or data.
proc net_loads {net} {
  set seen [dict create]
  set units [dict create]
  set kinds [dict create]
  set sinks 0
  set front [list $net]
  while {[llength $front] > 0 && $sinks < 5000} {
    set next {}
    foreach current $front {
      if {[dict exists $seen [$current getId]]} {
        continue
      }
      dict set seen [$current getId] 1
      foreach bterm [$current getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          dict incr units port
          dict incr kinds data
          incr sinks
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[is_repeater $master]} {
          lassign [cell_nets $inst] in_nets out_nets
          lappend next {*}$out_nets
          continue
        }
        incr sinks
        if {[string match ICG* $master]} {
          dict incr kinds [expr {$pin eq "SE" ? "gate test enable" : ($pin eq "CLK" ? "clock" : "gate enable")}]
        } elseif {[[$inst getMaster] isSequential]} {
          dict incr kinds [expr {$pin eq "SE" ? "scan enable" : ($pin eq "CLK" ? "clock" : "data")}]
        } else {
          dict incr kinds data
        }
        set unit [name_unit [$inst getName]]
        if {$unit ne ""} {
          dict incr units $unit
        }
      }
    }
    set front $next
  }
  return [list $sinks [most_common $units] [most_kind $kinds]]
}

proc most_common {counts} {
  set best ""
  set most 0
  dict for {key count} $counts {
    if {$count > $most} {
      set best $key
      set most $count
    }
  }
  return $best
}

# Name a net by its strongest claim: scan enable and clock gate pins first
proc most_kind {kinds} {
  foreach kind {{scan enable} {gate test enable} {gate enable} clock} {
    if {[dict exists $kinds $kind]} {
      return $kind
    }
  }
  return data
}

# Trace a new repeater back to the net that it was put on
proc source_net {inst added} {
  set hops 0
  while {$hops < 100} {
    lassign [cell_nets $inst] in_nets out_nets
    if {[llength $in_nets] == 0} {
      return {}
    }
    set net [lindex $in_nets 0]
    lassign [net_driver $net] kind driver
    if {$kind ne "inst" || ![dict exists $added [$driver getName]]} {
      return $net
    }
    set inst $driver
    incr hops
  }
  return $net
}

# Note the repeaters that a step may take out, with their nets
proc repeater_nets {} {
  set notes [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![is_repeater $master]} {
      continue
    }
    lassign [cell_nets $inst] in_nets out_nets
    if {[llength $in_nets] == 0 || [llength $out_nets] == 0} {
      continue
    }
    set in_net [lindex $in_nets 0]
    lassign [net_loads [lindex $out_nets 0]] sinks unit kind
    if {$unit eq ""} {
      lassign [net_driver $in_net] driver_kind driver
      if {$driver_kind eq "inst"} {
        set unit [name_unit [$driver getName]]
      }
    }
    dict set notes [$inst getName] [list [$in_net getName] $sinks $unit $kind]
  }
  return $notes
}

# Limits that nets break before the design repair
proc limit_violations {file_name} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators -verbose > $file_name
  set channel [open $file_name]
  set report [read $channel]
  close $channel
  return $report
}

# Write one line for each cell that a step added, took out or resized
# A new buffer or inverter is put down to the net that it was put on.
set stream [open $table_file w]
puts $stream [join {step action instance master net sinks unit kind cause} \t]
proc record_step {step before after removable causes} {
  global stream
  set added [dict create]
  dict for {name master} $after {
    if {![dict exists $before $name]} {
      dict set added $name $master
    }
  }
  set block [ord::get_db_block]
  dict for {name master} $added {
    set inst [$block findInst $name]
    set net [source_net $inst $added]
    if {$net eq ""} {
      set net_name ""
      set sinks 0
      set unit ""
      set kind ""
    } else {
      set net_name [$net getName]
      lassign [net_loads $net] sinks unit kind
      if {$unit eq ""} {
        lassign [net_driver $net] driver_kind driver
        if {$driver_kind eq "inst"} {
          set unit [name_unit [$driver getName]]
        } else {
          set unit port
        }
      }
    }
    set action [expr {[is_repeater $master] ? "inserted" : "added"}]
    set cause [step_cause $step $name $net_name $causes]
    puts $stream [join [list $step $action $name $master $net_name $sinks $unit $kind $cause] \t]
  }
  set resized 0
  dict for {name master} $before {
    if {![dict exists $after $name]} {
      set action [expr {[is_repeater $master] ? "removed" : "deleted"}]
      if {[dict exists $removable $name]} {
        lassign [dict get $removable $name] net_name sinks unit kind
      } else {
        lassign {"" 0 "" ""} net_name sinks unit kind
      }
      puts $stream [join [list $step $action $name $master $net_name $sinks $unit $kind [step_cause $step $name $net_name {}]] \t]
    } elseif {[dict get $after $name] ne $master} {
      incr resized
    }
  }
  puts $stream [join [list $step resized $resized "" "" 0 "" "" ""] \t]
  flush $stream
  puts "Step $step: [dict size $added] cells added, $resized resized"
}

# Cause of a change: the limit that the net broke, or the step's own aim
proc step_cause {step name net_name causes} {
  if {$step eq "ports"} {
    return port
  }
  if {[string match hold* $name]} {
    return hold
  }
  if {$step eq "unbuffer"} {
    return placement
  }
  if {$step eq "design"} {
    if {[dict exists $causes $net_name]} {
      return [dict get $causes $net_name]
    }
    return margin
  }
  if {[string match remap* $name]} {
    return rebuilt
  }
  return setup
}

# Parse the violators report into a cause for each net
# Each section of report_check_types names its limit, and each entry names a
# pin and ends in its slack. A net over more than one limit is put down to
# capacitance first, then fanout, then slew.
proc parse_violations {report} {
  set found [dict create]
  set limit ""
  set pin ""
  set entries 0
  foreach line [split $report \n] {
    if {[regexp {^max (slew|capacitance|fanout)\s*$} $line -> limit]} {
      continue
    } elseif {[regexp {^(?:Pin|Net) (\S+)} $line -> pin]} {
      continue
    } elseif {[string match *(VIOLATED)* $line]} {
      incr entries
      set net_name [pin_net $pin]
      if {$limit eq "" || $net_name eq ""} {
        error "unparsed violation of '$pin' in the limit report"
      }
      dict lappend found $net_name $limit
    }
  }
  set causes [dict create]
  dict for {net_name limits} $found {
    foreach limit {capacitance fanout slew} {
      if {$limit in $limits} {
        dict set causes $net_name $limit
        break
      }
    }
  }
  puts "Limit report: $entries violations on [dict size $causes] nets"
  return $causes
}

proc pin_net {pin} {
  set block [ord::get_db_block]
  if {[regexp {^(.*)/([^/]+)$} $pin -> inst_name term]} {
    set inst [$block findInst $inst_name]
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm $term]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        return [[$iterm getNet] getName]
      }
    }
  }
  set bterm [$block findBTerm $pin]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    return [[$bterm getNet] getName]
  }
  return ""
}

# Place stand-in spare groups
# SPARE_GROUPS groups of the spare mix go on a grid before the repair, for
# their area alone: unconnected, kept from the repair, legalized with the rest.
set spare_groups [expr {[info exists ::env(SPARE_GROUPS)] ? $::env(SPARE_GROUPS) : 0}]
if {$spare_groups > 0} {
  set spare_masters {NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx1_ASAP7_75t_R
    INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R AOI22x1_ASAP7_75t_R XOR2x2_ASAP7_75t_R
    SDFHx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R}
  set core [$block getCoreArea]
  set columns 2
  set rows [expr {($spare_groups + $columns - 1) / $columns}]
  set step_x [expr {([$core xMax] - [$core xMin]) / $columns}]
  set step_y [expr {([$core yMax] - [$core yMin]) / $rows}]
  set spare_area 0.0
  for {set group 0} {$group < $spare_groups} {incr group} {
    set x [expr {[$core xMin] + int(($group % $columns + 0.5) * $step_x)}]
    set y [expr {[$core yMin] + int(($group / $columns + 0.5) * $step_y)}]
    foreach master_name $spare_masters {
      set master [[ord::get_db] findMaster $master_name]
      set inst [odb::dbInst_create $block $master spare_standin_${group}_[llength [$block getInsts]]]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set_dont_touch [$inst getName]
      set x [expr {$x + [$master getWidth]}]
      set spare_area [expr {$spare_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  puts [format "Spare stand-in: %d groups, %d cells, %.1f um2" $spare_groups \
    [expr {$spare_groups * [llength $spare_masters]}] $spare_area]
}

set_routing_layers -signal M2-$max_routing_layer
set start [cell_masters]
set start_repeaters [repeater_nets]

# Take out the global placement's buffers, as the repair stage does
if {[info exists repair_from_unbuffered] && $repair_from_unbuffered} {
  set held [get_cells -quiet scan_out_buffer_*]
  set_dont_touch $held
  remove_buffers
  unset_dont_touch $held
}
set unbuffered [cell_masters]
record_step unbuffer $start $unbuffered $start_repeaters {}
estimate_parasitics -placement

# Buffer the inputs that meet logic
source flow/port_buffers.tcl
set after_ports [cell_masters]
record_step ports $unbuffered $after_ports {} {}

# Repair slew, capacitance and fanout
set violations [limit_violations $report_dir/limits.txt]
set causes [parse_violations $violations]
puts "Nets over a limit before the design repair: [dict size $causes]"
repair_design
set after_design [cell_masters]
record_step design $after_ports $after_design $start_repeaters $causes

# Repair setup at the slow corner
set design_repeaters [repeater_nets]
set removable [dict merge $start_repeaters $design_repeaters]
repair_timing -setup -setup_margin $setup_margin
set after_timing [cell_masters]
record_step timing $after_design $after_timing $removable {}
close $stream
report_worst_slack -max
report_tns
source flow/vt_share.tcl

# Legalize and tidy
detailed_placement
optimize_mirroring
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
source flow/vt_share.tcl

# Report the placed utilization of the core, taps included
set core_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set core_area [expr {$core_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match CORE* [$master getType]]} {
    set used [expr {$used + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
puts [format "Placed utilization %.2f%% (%.1f of %.1f um2)" [expr {100 * $used / $core_area}] $used $core_area]
write_def $report_dir/3_4_detail_place.def
puts "Wrote $table_file"
