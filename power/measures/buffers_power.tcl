# Workload power of a buffer removal copy

source power/activity.tcl
set out_dir $::env(POWER_DIR)
set session_start [clock milliseconds]

proc progress {text} {
  global session_start
  puts [format "buffers power %6.1f s: %s" [expr {([clock milliseconds] - $session_start) / 1000.0}] $text]
  flush stdout
}

proc require_file {path} {
  if {![file readable $path]} {
    error "buffers power: missing input $path"
  }
  return $path
}

# Read the typical corner
# Standard cells come first, because the first library sets the time unit.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach tag {R L SL} {
  foreach file [list asap7sc7p5t_AO_${tag}VT_TT_nldm_211120.lib.gz asap7sc7p5t_INVBUF_${tag}VT_TT_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${tag}VT_TT_nldm_211120.lib.gz asap7sc7p5t_SEQ_${tag}VT_TT_nldm_220123.lib \
      asap7sc7p5t_SIMPLE_${tag}VT_TT_nldm_211120.lib.gz] {
    read_liberty [require_file $lib_dir/$file]
  }
}
if {$::env(LEVEL) eq "qpa_array"} {
  foreach master {fakeram_256x128 fakeram_256x64} {
    read_liberty [require_file $lib_dir/$master.lib]
  }
  read_liberty [require_file [file dirname $::env(TILE_LIB)]/qpa_tile_typical.lib]
}

# Load the copy in the functional mode
read_db [require_file $::env(POWER_DB)]
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc [require_file $::env(SDC_FILE)]
foreach spef $::env(POWER_SPEF) {
  read_spef [require_file $spef]
}
progress "loaded $::env(POWER_DB) with $::env(POWER_SPEF)"

# Drop the activity rows of the removed nets
# Every other row stays as it is. A merged net keeps the name of the net in
# front of the removed cell, so it keeps that net's row, which is the activity
# of the buffer's input net.
set removed [dict create]
if {$::env(POWER_REMOVED_NETS) ne ""} {
  set stream [open [require_file $::env(POWER_REMOVED_NETS)]]
  foreach name [split [string trim [read $stream]] "\n"] {
    if {$name ne ""} {
      dict set removed [string map {\\ ""} $name] 1
    }
  }
  close $stream
}
set activity $out_dir/activity.tsv
set source [open [require_file $::env(POWER_ACTIVITY)]]
set stream [open $activity w]
set dropped 0
while {[gets $source line] >= 0} {
  if {[string index $line 0] ne "#"} {
    set name [lindex [split $line "\t"] 0]
    if {[dict exists $removed [string map {\\ "" " " ""} $name]]} {
      incr dropped
      continue
    }
  }
  puts $stream $line
}
close $source
close $stream
if {$dropped != [dict size $removed]} {
  error "buffers power: dropped $dropped activity rows for [dict size $removed] removed nets"
}
progress "dropped the activity rows of $dropped removed nets"
power_read_activity $activity

# Write each cell's power
set stream [open $out_dir/instances.tsv w]
puts $stream "instance\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set scene [sta::cmd_scene]
foreach cell [get_cells *] {
  puts $stream "[get_full_name $cell]\t[join [sta::instance_power $cell $scene] \t]"
}
close $stream

# Report the power
report_power -digits 6 > $out_dir/power.txt
set stream [open $out_dir/power.txt]
set text [read $stream]
close $stream
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
  error "buffers power: no Total line in $out_dir/power.txt"
}
set stream [open $out_dir/power.tsv w]
puts $stream "internal_w\t$internal\nswitching_w\t$switching\nleakage_w\t$leakage\ntotal_w\t$total"
close $stream
puts $text
progress [format "total %.4f mW" [expr {$total * 1e3}]]
