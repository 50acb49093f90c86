# Netlist and parasitics of one level

source flow/settings/common.tcl
source flow/settings/$::env(CHECK_LEVEL).tcl
set work $::env(CHECK_WORK)

# Read the level with the slow cells
foreach lib [dict get $corner_libs slow] {
  read_liberty $lib
}
foreach lib $sram_libs {
  read_liberty $lib
}
if {[file exists $::env(TILE_VIEW)]} {
  read_liberty $::env(TILE_VIEW)
}
read_db $::env(LEVEL_DB)

# Write the netlist without the physical cells
write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $work/netlist.v
puts "Wrote $work/netlist.v"

# Estimate the wires from the placement, or extract the routed metal
if {$::env(PARASITICS) eq "estimate"} {
  source $platform_dir/setRC.tcl
  if {[info exists m8_resistance]} {
    set_layer_rc -layer M8 -resistance $m8_resistance
    set_layer_rc -layer M9 -resistance $m9_resistance
  }
  estimate_parasitics -placement -spef_file $work/parasitics.spef
  puts "Wrote estimated parasitics to $work/parasitics.spef"
} elseif {$::env(PARASITICS) eq "extract"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $work/parasitics.spef
  puts "Wrote extracted parasitics to $work/parasitics.spef"
}
