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

# List the chains that come back out of a tile before the top region's flops
# Each entry names the chain ports, the tile and the tile's scan outputs that
# drive the scan outputs in the netlist. The top region's share goes in
# between, so that every tile input keeps the net that the RTL gives it.
if {[info exists scan_tile_exits]} {
  foreach exit $scan_tile_exits {
    lassign $exit out_base first last instance pin_base pin_first
    set tile [$block findInst $instance]
    for {set i $first} {$i <= $last} {incr i} {
      set scan_out [$block findBTerm "$out_base\[$i\]"]
      set pin_name "$pin_base\[[expr {$i - $first + $pin_first}]\]"
      set exit_pin [$tile findITerm $pin_name]
      if {[$exit_pin getNet] ne [$scan_out getNet]} {
        error "$instance/$pin_name does not drive [$scan_out getName]"
      }
      puts $stream "$instance/$pin_name [box_center [$exit_pin getBBox]]\
        [$scan_out getName] [box_center [$scan_out getBBox]]"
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
  # Start a chain that comes out of a tile on a net of its own
  if {[string first / $in_port] >= 0} {
    set slash [string last / $in_port]
    set exit_pin [[$block findInst [string range $in_port 0 [expr {$slash - 1}]]] \
      findITerm [string range $in_port [expr {$slash + 1}] end]]
    $exit_pin disconnect
    set previous [odb::dbNet_create $block scan_exit_$index]
    $exit_pin connect $previous
  } else {
    set previous [[$block findBTerm $in_port] getNet]
  }
  foreach name $members {
    set inst [$block findInst $name]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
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
