# Clock tree variant

set stage_corners {slow fast}
source flow/open.tcl
source flow/settings/back_end.tcl
source flow/settings/$::env(LEVEL)_back_end.tcl
source tools/hold_options.tcl
source power/measures/clock_tree_figures.tcl
source power/measures/clock_tree_variants.tcl

# Apply the variant's settings over the flow's
set variant $::env(CLOCK_VARIANT)
set tree_only [expr {[info exists ::env(TREE_ONLY)] && $::env(TREE_ONLY) eq "1"}]
if {$tree_only && $top_level} {
  fail "a tree alone can't be swapped at the top, whose SRAMs hang on early branches"
}
if {![dict exists $clock_tree_variants $variant]} {
  fail "unknown clock tree variant '$variant'"
}
set settings [dict get $clock_tree_variants $variant]
foreach {key name} {buffers clock_buffers root clock_root_buffer cluster_size clock_sink_cluster_size
    cluster_diameter clock_sink_cluster_diameter max_skew clock_max_skew} {
  if {[dict exists $settings $key]} {
    set $name [dict get $settings $key]
  }
}
progress "variant $variant: root $clock_root_buffer, buffers $clock_buffers"
set clock_tree_extra_options {}
if {[dict exists $settings options]} {
  set clock_tree_extra_options [dict get $settings options]
}
progress "variant $variant: clusters of $clock_sink_cluster_size sinks within $clock_sink_cluster_diameter um, skew bound $clock_max_skew ps, options $clock_tree_extra_options"

set_routing_layers -signal $bottom_routing_layer-$max_routing_layer \
  -clock $clock_bottom_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
set block [ord::get_db_block]

# Take the SRAM clock pins off the net
set srams {}
if {$top_level} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $sram_masters} {
      lappend srams [$inst getName]
      [$inst findITerm $sram_clock_pin] disconnect
    }
  }
}

# Keep the nets between neighboring tiles as single wires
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
  -sink_clustering_max_diameter $clock_sink_cluster_diameter {*}$clock_tree_tool_options \
  {*}$clock_tree_extra_options
report_cts

# Time with propagated clocks
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# Hang the SRAMs, the divider and the scan bypass on early branches
if {$top_level} {
  source flow/early_branches.tcl
}

# Count port budgets from the tree's mean arrival
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# Report the tree before repair
progress "variant $variant: tree built"
report_clock_network tree slow
report_cell_area tree
report_slacks tree
report_limits tree
report_insertion tree
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# Keep the release's repair when only the tree is swapped
# The data path then stays as it was, so that power differs by the tree alone.
if {$tree_only} {
  check_placement
  progress "variant $variant: tree swapped, repair left out"
} else {
  # Repair setup, then hold at both corners
  repair_design
  repair_timing -setup -setup_margin $post_tree_setup_margin
  source flow/hold_ends.tcl
  report_hold_ends $hold_margin
  repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_tool_options
  detailed_placement
  check_placement

  # Report the repaired design on the estimate
  estimate_parasitics -placement
  progress "variant $variant: repaired"
  report_cell_area repaired
  report_slacks repaired
}

write_def $::env(STAGE_OUTPUT).def
write_db $::env(STAGE_OUTPUT).odb
