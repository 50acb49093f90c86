# Global placement

source flow/open.tcl
set_routing_layers -signal M2-$max_routing_layer

# Spread the cells, timed at the slow corner
global_placement -timing_driven -routability_driven -density $place_density

write_def $::env(STAGE_OUTPUT).def
write_db $::env(STAGE_OUTPUT).odb
