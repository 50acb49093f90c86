# Block abstract

source flow/open.tcl

# Write the abstract with every layer that the block uses blocked over it
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
