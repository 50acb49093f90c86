# Clock tree

set stage_corners {slow fast}
source flow/open.tcl
source flow/settings/back_end.tcl
foreach settings_file [level_settings _back_end] {
  source $settings_file
}
source tools/hold_options.tcl
set_routing_layers -signal $bottom_routing_layer-$max_routing_layer \
  -clock $clock_bottom_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
set block [ord::get_db_block]

# Clock gate of an SRAM, beside its macro in the wrapper
proc sram_gate_name {sram} {
  global sram_clock_gate
  regsub {[^.]+$} $sram $sram_clock_gate
}

# Take the SRAM clock pins off the net
# The tree builder would put the SRAMs on a branch of their own, far from the
# registers that they talk to. They are hung on an early branch after the tree.
# Where each SRAM has a clock gate of its own, the gate's clock pin comes off
# instead, and the gate drives the SRAM alone.
set srams {}
if {$top_level} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $sram_masters} {
      lappend srams [$inst getName]
      if {$sram_clock_gate eq ""} {
        [$inst findITerm $sram_clock_pin] disconnect
      } else {
        [[$block findInst [sram_gate_name [$inst getName]]] findITerm $sram_gate_clock_pin] disconnect
      }
    }
  }
}

# Keep the nets between neighboring tiles as single wires
# Each crosses its channel straight from pin to pin. Hold repair would pad
# them from the tiles' views, which fold the worst register of a tile into
# every port, while flat timing reads these ends at +35 ps or more at FF.
if {$top_level} {
  foreach net [$block getNets] {
    set iterms [$net getITerms]
    if {[llength $iterms] < 2 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set between_tiles 1
    foreach iterm $iterms {
      if {[[[$iterm getInst] getMaster] getName] ne "qpa_tile"} {
        set between_tiles 0
        break
      }
    }
    if {$between_tiles} {
      $net setDoNotTouch 1
    }
  }
}

# Build the tree
source tools/cts_options.tcl
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_sink_cluster_size \
  -sink_clustering_max_diameter $clock_sink_cluster_diameter {*}$clock_tree_tool_options
report_cts

# Time with propagated clocks
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# Hang the SRAMs, the divider and the scan bypass on early branches
if {$top_level} {
  source flow/early_branches.tcl
}

# Bring the tiles' clock pins level with the top's registers
if {$top_level && [info exists tile_clock_insertion]} {
  source flow/tile_branches.tcl
}

# Count port budgets from the tree's mean arrival
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# Repair setup, then hold at both corners
repair_design
repair_timing -setup -setup_margin $post_tree_setup_margin
source flow/hold_ends.tcl
report_hold_ends $hold_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_tool_options

# Pad the input ports' registers further
# Flat timing counts the input delays from the mean clock arrival of every
# register of the array, the tiles' among them. Where most top registers sit
# behind clock gates, the top's own mean lands later than that, and the top
# alone reads these ends better than flat timing does.
if {$port_hold_margin > 0} {
  source flow/port_hold.tcl
  pad_port_hold $port_hold_margin
}
detailed_placement
check_placement

# Take flops down to their smallest drive where setup allows
if {$downsize_flops} {
  source flow/downsize_flops.tcl
  detailed_placement
  repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_tool_options
  if {$port_hold_margin > 0} {
    pad_port_hold $port_hold_margin
  }
  detailed_placement
  check_placement
}

# Report the tree and the repaired design
estimate_parasitics -placement
source flow/stage_report.tcl

write_def $::env(STAGE_OUTPUT).def
write_db $::env(STAGE_OUTPUT).odb
