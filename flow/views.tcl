# Tile timing view of one corner

# Load one corner alone, because with several loaded every view would get the
# slow corner's clock-to-output. The SDC leaves out the port drivers.
set corner $::env(VIEW_CORNER)
set stage_corners [list $corner]
set ::clock_tree_built 1
source flow/open.tcl

# Time the routed tile on its extracted wires
read_spef $build_dir/6_final.spef
read_sdc $::env(SDC_FILE)
report_worst_slack -max
report_worst_slack -min
report_clock_latency

# Write the model
write_timing_model -library_name ${top_name}_$corner -cell_name $top_name $::env(VIEW_FILE)
