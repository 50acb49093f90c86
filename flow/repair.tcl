# Placement repair

source flow/open.tcl
set_routing_layers -signal M2-$max_routing_layer

# Take out the global placement's buffers
# Only where the level asks for it. The stitch's scan output buffers are
# held, because they stand alone behind the last flop of a chain.
if {[info exists repair_from_unbuffered] && $repair_from_unbuffered} {
  set held [get_cells -quiet scan_out_buffer_*]
  set_dont_touch $held
  remove_buffers
  unset_dont_touch $held
}
estimate_parasitics -placement

# Buffer the inputs that meet logic
source flow/port_buffers.tcl

# Repair slew, capacitance and fanout, the scan enable tree among them
repair_design

# Repair setup at the slow corner
repair_timing -setup -setup_margin $setup_margin

# Report slack and the threshold mix
report_worst_slack -max
report_tns
source flow/vt_share.tcl

write_def $::env(STAGE_OUTPUT).def
write_db $::env(STAGE_OUTPUT).odb
