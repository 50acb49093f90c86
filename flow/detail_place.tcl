# Detailed placement

source flow/open.tcl
set_routing_layers -signal M2-$max_routing_layer

# Legalize and tidy
detailed_placement
optimize_mirroring
check_placement

# Report the placed design
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
source flow/vt_share.tcl

write_def $::env(STAGE_OUTPUT).def
write_db $::env(STAGE_OUTPUT).odb
