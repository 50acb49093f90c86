# Taps

source flow/open.tcl
set block [ord::get_db_block]

# Tap the rows
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

# Collect the taps of each row
set tap [[ord::get_db] findMaster $tap_master]
set tap_width [$tap getWidth]
set reach [ord::microns_to_dbu $tap_distance]
set taps_by_y [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] == $tap} {
    set box [$inst getBBox]
    dict lappend taps_by_y [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}

# Tap each stretch of row left out of reach
# The stock insertion skips short rows beside macros and in narrow channels.
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y [$box yMin]
  set site [$row getSpacing]
  set centers {}
  if {[dict exists $taps_by_y $y]} {
    foreach center [dict get $taps_by_y $y] {
      if {$center >= $x0 && $center <= $x1} {
        lappend centers $center
      }
    }
  }
  set position $x0
  while {$position < $x1} {
    set covered -1
    foreach center $centers {
      if {$center - $reach <= $position && $center + $reach > $covered} {
        set covered [expr {$center + $reach}]
      }
    }
    if {$covered > $position} {
      set position $covered
      continue
    }
    set left [expr {min($position + $reach - $tap_width / 2, $x1 - $tap_width)}]
    set left [expr {$x0 + (($left - $x0) / $site) * $site}]
    set inst [odb::dbInst_create $block $tap TAP_ADDED_$added]
    $inst setOrient [$row getOrient]
    $inst setLocation $left $y
    $inst setPlacementStatus LOCKED
    lappend centers [expr {$left + $tap_width / 2}]
    incr added
  }
}
puts "Added $added taps to rows that the stock insertion left out of reach"

write_def $::env(STAGE_OUTPUT).def
write_db $::env(STAGE_OUTPUT).odb
