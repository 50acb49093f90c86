# Stage figures

# Report slack at each corner
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
foreach scene [sta::scenes] {
  report_checks -path_delay min_max -scene [$scene name] -format end -endpoint_count 1
}

# Report insertion delay and skew
foreach scene [sta::scenes] {
  report_clock_latency -scenes [$scene name]
}
report_clock_skew
report_clock_skew -hold

# Report the cell area and the share of hold buffers
set block [ord::get_db_block]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match $hold_buffer_pattern [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
puts [format "Cell area %.1f um2, hold buffers %d of %.1f um2 (%.2f%%, limit %.0f%%)" $cell_area \
  $hold_count $hold_area [expr {100 * $hold_area / $cell_area}] [expr {100 * $max_hold_buffer_share}]]
report_design_area
source flow/vt_share.tcl
