# Scan stitching

source flow/open.tcl
set block [ord::get_db_block]

# Centre of a box in microns
proc box_center {box} {
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  return "$x $y"
}

# List the scan flops where global placement left them
set flop_file $build_dir/scan_flops.txt
set stream [open $flop_file w]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    puts $stream "[$inst getName] [box_center [$inst getBBox]]"
  }
}
close $stream

# List the chain ports
set port_file $build_dir/scan_ports.txt
set stream [open $port_file w]
foreach pair $scan_port_pairs {
  lassign $pair in_base out_base first last
  for {set i $first} {$i <= $last} {incr i} {
    set scan_in [$block findBTerm "$in_base\[$i\]"]
    set scan_out [$block findBTerm "$out_base\[$i\]"]
    puts $stream "[$scan_in getName] [box_center [$scan_in getBBox]]\
      [$scan_out getName] [box_center [$scan_out getBBox]]"
  }
}

# List the chains that run on into a tile after the top region's flops
# Each entry names the chain ports, the tile and the tile's scan inputs that
# the ports reach in the netlist. The top region's share goes in between.
if {[info exists scan_tile_entries]} {
  foreach entry $scan_tile_entries {
    lassign $entry in_base first last instance pin_base pin_first
    set tile [$block findInst $instance]
    for {set i $first} {$i <= $last} {incr i} {
      set scan_in [$block findBTerm "$in_base\[$i\]"]
      set pin_name "$pin_base\[[expr {$i - $first + $pin_first}]\]"
      set entry_pin [$tile findITerm $pin_name]
      if {[$entry_pin getNet] ne [$scan_in getNet]} {
        error "[$scan_in getName] does not reach $instance/$pin_name"
      }
      puts $stream "[$scan_in getName] [box_center [$scan_in getBBox]]\
        $instance/$pin_name [box_center [$entry_pin getBBox]]"
    }
  }
}
close $stream

# Order the chains by location
set chain_file $build_dir/scan_chains.txt
exec python3 flow/scan_order.py --flops $flop_file --ports $port_file \
  --strip $scan_strip_width --output $chain_file >@ stdout

# Read the order back
set stream [open $chain_file r]
set chains {}
foreach line [split [read $stream] "\n"] {
  if {[string match "chain *" $line]} {
    lappend chains [list [lindex $line 1] [lindex $line 2] {}]
  } elseif {$line != ""} {
    lset chains end 2 [concat [lindex $chains end 2] [list $line]]
  }
}
close $stream

# Stitch each chain from its input port through its flops
set buffer_master [[ord::get_db] findMaster $port_buffer_master]
set dead {}
set index 0
foreach chain $chains {
  lassign $chain in_port out_port members
  set previous [[$block findBTerm $in_port] getNet]
  foreach name $members {
    set inst [$block findInst $name]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # Hand a chain that runs on into a tile over to the tile's scan input
  if {[string first / $out_port] >= 0} {
    set slash [string last / $out_port]
    set entry_pin [[$block findInst [string range $out_port 0 [expr {$slash - 1}]]] \
      findITerm [string range $out_port [expr {$slash + 1}] end]]
    $entry_pin disconnect
    set entry_net [odb::dbNet_create $block scan_entry_$index]
    $entry_pin connect $entry_net
    set buffer [odb::dbInst_create $block $buffer_master scan_entry_buffer_$index]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $entry_net
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    puts "Stitched $in_port to $out_port through [llength $members] flops"
    incr index
    continue
  }

  # Free the output port from the constant that the netlist drives it with
  set port_net [[$block findBTerm $out_port] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend dead [[$iterm getInst] getName]
      $iterm disconnect
    }
  }

  # Buffer the last flop onto the port
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  puts "Stitched $in_port to $out_port through [llength $members] flops"
  incr index
}

# Remove the constant drivers left without loads
while {[llength $dead]} {
  set inst [$block findInst [lindex $dead 0]]
  set dead [lrange $dead 1 end]
  if {$inst == "NULL"} {
    continue
  }
  set loaded 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        set loaded 1
      }
    }
  }
  if {$loaded} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$iterm isInputSignal]} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [$driver getInst] != $inst} {
          lappend dead [[$driver getInst] getName]
        }
      }
    }
  }
  puts "Removed [$inst getName] ([[$inst getMaster] getName])"
  odb::dbInst_destroy $inst
}

# Add the spare cells where the level asks for them
if {[info exists spare_group]} {
  source flow/spares.tcl
}

# Connect the new buffers' supplies
global_connect

write_def $::env(STAGE_OUTPUT).def
write_db $::env(STAGE_OUTPUT).odb
