# Hand-off constraints of one mode, and the netlist with supplies

source flow/settings/common.tcl
# A level of the low-power base reads its release 1.0 level's settings first
set top_name $::env(LEVEL)
if {[info exists ::env(TOP)] && $::env(TOP) ne ""} {
  set top_name $::env(TOP)
}
if {$::env(LEVEL) ne $top_name} {
  source flow/settings/$top_name.tcl
}
source flow/settings/$::env(LEVEL).tcl
set build_dir $::env(BUILD_DIR)

# Load every corner, so that the port budgets hold at each
set corners {slow typical fast}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [dict get $corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
  if {$top_name eq "qpa_array"} {
    foreach lib $sram_libs {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $::env(TILE_VIEW_DIR)/qpa_tile_$corner.lib
  }
}
read_db $build_dir/6_final.odb
foreach corner $corners {
  read_spef -corner $corner $build_dir/6_final.spef
}

# Write the mode's constraints as the timer holds them
# The source file counts port budgets from the mean clock arrival through
# /opt/signoff/sdc.tcl. Written here, each budget names the register nearest
# that mean in this layout, so the file stands alone.
if {[info exists ::env(HANDOFF_SDC)]} {
  set ::SIGNOFF_MODE $::env(HANDOFF_MODE)
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  write_sdc -no_timestamp $::env(HANDOFF_SDC)
}

# Write the netlist with its supply connections
if {[info exists ::env(HANDOFF_NETLIST)]} {
  write_verilog -include_pwr_gnd $::env(HANDOFF_NETLIST)
}
