# Threshold mix

# Count the logic cells of each flavor, taps and fillers left out
set counts [dict create R 0 L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
    dict incr counts $flavor
  }
}
set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set slvt_share [expr {double([dict get $counts SL]) / $cells}]
puts [format "Cells %d: RVT %d, LVT %d, SLVT %d (%.1f%%, limit %.0f%%)" $cells \
  [dict get $counts R] [dict get $counts L] [dict get $counts SL] \
  [expr {100 * $slvt_share}] [expr {100 * $max_slvt_share}]]
