# Design load

source flow/settings/common.tcl
# Settings files of the level, with a suffix such as _back_end
# A level of a later base reads the settings of the level that it builds on
# first, and any other level those of its top module's release 1.0 level.
set top_name $::env(LEVEL)
if {[info exists ::env(TOP)] && $::env(TOP) ne ""} {
  set top_name $::env(TOP)
}
set level_bases {qpa_tile_20 qpa_tile_13 qpa_tile_13 qpa_tile_lp qpa_array_20 qpa_array_13 qpa_array_13 qpa_array_lp}
proc level_settings {{suffix ""}} {
  global top_name level_bases
  set level $::env(LEVEL)
  set files [list flow/settings/$level$suffix.tcl]
  while {[dict exists $level_bases $level]} {
    set level [dict get $level_bases $level]
    set files [linsert $files 0 flow/settings/$level$suffix.tcl]
  }
  if {$level ne $top_name} {
    set files [linsert $files 0 flow/settings/$top_name$suffix.tcl]
  }
  return $files
}
foreach settings_file [level_settings] {
  source $settings_file
}
set build_dir $::env(BUILD_DIR)
set top_level [expr {$top_name == "qpa_array"}]

# Read the libraries of the stage's corners
# A stage that times hold sets stage_corners before sourcing this file. The
# SRAMs have one view, which serves every corner.
if {![info exists stage_corners]} {
  set stage_corners slow
}
set corner_option {}
if {[llength $stage_corners] > 1} {
  define_corners {*}$stage_corners
}
foreach corner $stage_corners {
  if {[llength $stage_corners] > 1} {
    set corner_option [list -corner $corner]
  }
  foreach lib [dict get $corner_libs $corner] {
    read_liberty {*}$corner_option $lib
  }
  if {$top_level} {
    foreach lib $sram_libs {
      read_liberty {*}$corner_option $lib
    }
    # TILE_LIB names the slow view, and the other corners' lie beside it
    if {$::env(TILE_LIB) != ""} {
      read_liberty {*}$corner_option [file dirname $::env(TILE_LIB)]/qpa_tile_$corner.lib
    }
  }
}

# Read the netlist or the previous stage
if {$::env(STAGE_INPUT) == "netlist"} {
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
  read_verilog $::env(NETLIST)
  link_design $top_name
} else {
  read_db $::env(STAGE_INPUT)
}
read_sdc $::env(SDC_FILE)

# Set the wire values
source $platform_dir/setRC.tcl
if {$top_level} {
  # Give M8 and M9 the extraction rules' resistance, which the platform leaves out
  set_layer_rc -layer M8 -resistance $m8_resistance
  set_layer_rc -layer M9 -resistance $m9_resistance
}
set_dont_use $dont_use_cells

# Free the kit's hold delay cells where the level asks for them
if {[info exists hold_delay_cells]} {
  unset_dont_use $hold_delay_cells
}

# Free them in the stages that repair hold alone, where the level asks for that
# Placement repair otherwise takes them as small buffers on setup paths.
if {[info exists hold_repair_delay_cells] && "fast" in $stage_corners} {
  unset_dont_use $hold_repair_delay_cells
}
