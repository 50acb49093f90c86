# Synthesis of one level

# Read the level and the output folder
lassign $argv level out_dir
if {$level eq "" || $out_dir eq ""} {
  error "usage: gatesyn tools/synth.tcl LEVEL OUTPUT_FOLDER"
}
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set reports_dir [setting SYNTH_REPORTS_DIR $out_dir/reports]
file mkdir $out_dir $reports_dir
puts "synthesis of $level into $out_dir"

# Pin the thread count
set_thread_count [setting SYNTH_THREADS 8]

# Read the slow corner of the cells, then the macros
set cell_libs [setting SYNTH_LIBS]
set macro_libs [setting SYNTH_MACRO_LIBS]
if {[llength $cell_libs] == 0} {
  error "SYNTH_LIBS names no Liberty file"
}
puts "reading [llength $cell_libs] cell and [llength $macro_libs] macro Liberty files"
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty $lib
}

# Bar the cells that layout and scan can't take
# DFFHQx4 has no scan twin, and the RVT flops stay out so that every flop is LVT.
set_dont_use [list {*}[setting SYNTH_DONT_USE] DFFHQx4_ASAP7_75t_* *DFF*_ASAP7_75t_R]

# Read the wire figures of the process
foreach lef [setting SYNTH_LEFS] {
  read_lef $lef
}
set wire_rc [setting SYNTH_WIRE_RC]
if {$wire_rc ne ""} {
  flow_source $wire_rc
}

# Price the leakiest threshold
# A level that opens SLVT sets the share by which an SLVT cell counts as larger than its LVT twin.
set leak_price [setting SYNTH_LEAK_PRICE]
if {$leak_price ne ""} {
  set_layout_estimate -figures [list leak_price $leak_price]
}

# Read the RTL
set rtl_files [setting SYNTH_RTL_FILES]
set blackbox_options {}
foreach module [setting SYNTH_BLACKBOXES] {
  lappend blackbox_options -blackbox $module
}
puts "reading [llength $rtl_files] RTL files"
read_rtl -top $level {*}$blackbox_options {*}$rtl_files

# Keep every register under its RTL name and polarity
# The rtl check of sign-off pairs registers by name, so none may be joined or dropped.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the constraints
foreach sdc [setting SYNTH_SDC] {
  read_sdc -read_dir [setting SDC_HELPER_DIR /opt/signoff] $sdc
}

# Time ports from the registers' clock edge, as sign-off does
# Without a given latency, synthesis counts port delays from the clock source
# and takes its own estimate of the tree off every output.
set_clock_latency [setting SYNTH_CLOCK_LATENCY 200] [all_clocks]

# Derate cells beyond the layout's 5%
# Synthesis keeps no margin of its own, and placement, scan flops and
# repair all lose time on the paths that it builds just in time.
set late_derate [setting SYNTH_LATE_DERATE]
if {$late_derate ne ""} {
  set_timing_derate -late $late_derate -cell_delay
}

# Keep the kit cells of the wrappers
# An always-enabled clock gate would otherwise be dropped, and the clock
# buffer and mux cells carry the generated clock and the scan bypass.
set placed_cells [get_cells -quiet -hierarchical -filter "ref_name != register && is_hierarchical == false"]
if {[llength $placed_cells] > 0} {
  puts "keeping [llength $placed_cells] kit cells of the RTL"
  set_dont_touch $placed_cells
}

# Synthesize
set stages_dir [setting SYNTH_STAGES_DIR]
set stage_options {}
if {$stages_dir ne ""} {
  set stage_options [list -stages $stages_dir]
}
puts "synthesizing"
synthesize -effort [setting SYNTH_EFFORT medium] {*}$stage_options

# Report at the sign-off derate
if {$late_derate ne ""} {
  set_timing_derate -late 1.05 -cell_delay
}

# Write the netlist
write_netlist $out_dir/1_synth.v

# Write the reports
puts "writing reports into $reports_dir"
report_results > $reports_dir/synth_results.txt
report_cell_usage > $reports_dir/synth_stat.txt
report_estimate -path_count 4 > $reports_dir/synth_estimate.txt
report_checks -path_count 50 -group_path_count 50 > $reports_dir/synth_timing.txt
report_checks -path_count 2000 -format end > $reports_dir/synth_endpoints.txt
report_check_types -violators > $reports_dir/synth_drv.txt
report_self_check > $reports_dir/synth_self_check.txt
write_register_record $out_dir/1_synth.registers.tsv
puts "wrote $out_dir/1_synth.v"
