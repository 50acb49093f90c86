# Netlist of a layout

source flow/settings/common.tcl
source flow/settings/$::env(LEVEL).tcl
set top_level [expr {$::env(LEVEL) == "qpa_array"}]

# Read the cells, the macros and the layout
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
if {$top_level} {
  foreach lef $sram_lefs {
    read_lef $lef
  }
  read_lef $::env(TILE_LEF)
}
read_def $::env(DEF_FILE)

# Leave out cells without signal pins (taps, fillers, decaps)
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[lsearch -exact {POWER GROUND} [$mterm getSigType]] < 0} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical_only [$master getName]
    }
  }
}
puts "Leaving out the physical-only cells: $physical_only"

# Write the netlist
write_verilog -remove_cells $physical_only $::env(NETLIST_FILE)
puts "Wrote $::env(NETLIST_FILE)"

# Name the scan outputs, which the proof leaves out
set scan_outputs {}
foreach pair $scan_port_pairs {
  lappend scan_outputs [lindex $pair 1]
}

# List what the proof reads beside the netlist
set stream [open $::env(PROOF_INPUTS_FILE) w]
foreach lib $slow_libs {
  puts $stream "liberty $lib"
}
if {$top_level} {
  foreach lib $sram_libs {
    puts $stream "liberty $lib"
  }
}
foreach port $scan_outputs {
  puts $stream "scan_output $port"
}
close $stream
