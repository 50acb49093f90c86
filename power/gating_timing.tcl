# Setup slack at the registers a clock gate would stop

source flow/settings/common.tcl
source flow/settings/$::env(LEVEL).tcl

proc require_file {path} {
  if {![file readable $path]} {
    error "gating timing: missing input $path"
  }
  return $path
}

# Load the routed level at SS
foreach lib [dict get $corner_libs slow] {
  read_liberty [require_file $lib]
}
if {$::env(LEVEL) ne "qpa_tile"} {
  foreach lib $sram_libs {
    read_liberty [require_file $lib]
  }
  read_liberty [require_file $::env(TILE_LIB)]
}
read_db [require_file $::env(GATING_DB)]
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc [require_file $::env(SDC_FILE)]
read_spef [require_file $::env(GATING_SPEF)]
puts "gating timing: loaded $::env(LEVEL)"

# Worst slack into the data pins of each group, and into the enables of the present gates
set stream [open $::env(GATING_OUT) w]
puts $stream "group\tpins\tworst_setup_ps"
foreach stem $::env(GATING_STEMS) {
  set pins [get_pins -quiet "${stem}\\\[*\\\]*/D"]
  if {[llength $pins] == 0} {
    set pins [get_pins -quiet "${stem}*/D"]
  }
  if {[llength $pins] == 0} {
    error "gating timing: no register data pins for $stem"
  }
  set path [find_timing_paths -to $pins -path_delay max]
  set slack [expr {[llength $path] ? [get_property [lindex $path 0] slack] : "inf"}]
  puts $stream "$stem\t[llength $pins]\t$slack"
  puts [format "gating timing: %-32s %4d pins, worst setup %s ps" $stem [llength $pins] $slack]
}
set enables [get_pins -quiet -hierarchical */ENA]
if {[llength $enables] > 0} {
  set path [find_timing_paths -to $enables -path_delay max]
  set slack [get_property [lindex $path 0] slack]
  puts $stream "present_gate_enables\t[llength $enables]\t$slack"
  puts "gating timing: present gate enables, [llength $enables] pins, worst setup $slack ps"
}
close $stream
