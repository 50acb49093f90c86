# Remap the logic of a change onto the masters of the spare cells

lassign $argv cone_file masters_text out_file
if {$cone_file eq "" || $out_file eq ""} {
  error "usage: gatesyn tools/eco_remap.tcl CONE.v 'MASTER ...' OUTPUT.v"
}
set_thread_count 1

# Read the slow corner of the spare masters' flavour
foreach lib [split $::env(REMAP_LIBS)] {
  if {$lib ne ""} {
    read_liberty $lib
  }
}

# Bar every cell but the spare masters
set_dont_use [get_lib_cells *]
unset_dont_use $masters_text

# Build the smallest netlist of the change
read_rtl -top eco_cone $cone_file
synthesize -goal area
write_verilog -noattr $out_file
