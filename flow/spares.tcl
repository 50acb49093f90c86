# Spare cells

# Sourced by the scan stitching stage after the chains are built, so that
# neither the scan swap nor the stitch sees a spare flop.
set db [ord::get_db]
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_pitch [ord::microns_to_dbu $row_height]
set bin_size [ord::microns_to_dbu 2.0]

# Record a keep-out box in the bins it touches
proc add_keepout {x0 y0 x1 y1 {bins keepout_bins}} {
  global bin_size
  upvar #0 $bins keepouts
  for {set bx [expr {$x0 / $bin_size}]} {$bx <= $x1 / $bin_size} {incr bx} {
    for {set by [expr {$y0 / $bin_size}]} {$by <= $y1 / $bin_size} {incr by} {
      dict lappend keepouts "$bx $by" [list $x0 $y0 $x1 $y1]
    }
  }
}

proc box_is_free {x0 y0 x1 y1 {bins keepout_bins}} {
  global bin_size
  upvar #0 $bins keepout_bins
  for {set bx [expr {$x0 / $bin_size}]} {$bx <= $x1 / $bin_size} {incr bx} {
    for {set by [expr {$y0 / $bin_size}]} {$by <= $y1 / $bin_size} {incr by} {
      if {![dict exists $keepout_bins "$bx $by"]} {
        continue
      }
      foreach box [dict get $keepout_bins "$bx $by"] {
        lassign $box kx0 ky0 kx1 ky1
        if {$x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0} {
          return 0
        }
      }
    }
  }
  return 1
}

# Keep out of fixed cells, macros with their halos, and pin approaches
# The occupied bins hold the fixed cells and macros alone, for the sites
# that other cells can take.
set keepout_bins [dict create]
set occupied_bins [dict create]
set pin_clearance [ord::microns_to_dbu $spare_pin_clearance]
set macro_clearance [ord::microns_to_dbu $spare_macro_clearance]
if {![info exists spare_block_pin_clearances]} {
  set spare_block_pin_clearances {}
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    continue
  }
  set box [$inst getBBox]
  set margin 0
  if {[[$inst getMaster] isBlock]} {
    set margin $macro_clearance
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      set margin [expr {$margin + max([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax])}]
    }
    set clearance $pin_clearance
    foreach {pattern microns} $spare_block_pin_clearances {
      if {[string match $pattern [[$inst getMaster] getName]]} {
        set clearance [ord::microns_to_dbu $microns]
      }
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$iterm getBBox]
      add_keepout [expr {[$pin xMin] - $clearance}] [expr {[$pin yMin] - $clearance}] \
        [expr {[$pin xMax] + $clearance}] [expr {[$pin yMax] + $clearance}]
    }
  }
  add_keepout [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
  add_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax] occupied_bins
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pin [$bterm getBBox]
  add_keepout [expr {[$pin xMin] - $pin_clearance}] [expr {[$pin yMin] - $pin_clearance}] \
    [expr {[$pin xMax] + $pin_clearance}] [expr {[$pin yMax] + $pin_clearance}]
}
foreach box $spare_keepouts {
  lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
  add_keepout $x0 $y0 $x1 $y1
}

# Index the rows by height
set rows_by_y [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_by_y [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# Lay out one group in rows of balanced width
set group_masters {}
foreach name $spare_group {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spare cells: no master $name"
  }
  lappend group_masters $master
}
set row_widths [lrepeat $spare_group_rows 0]
set slots {}
foreach master $group_masters {
  set row 0
  for {set i 1} {$i < $spare_group_rows} {incr i} {
    if {[lindex $row_widths $i] < [lindex $row_widths $row]} {
      set row $i
    }
  }
  lappend slots [list $row [lindex $row_widths $row]]
  lset row_widths $row [expr {[lindex $row_widths $row] + [$master getWidth]}]
}
set group_width [tcl::mathfunc::max {*}$row_widths]
set group_height [expr {$spare_group_rows * $row_pitch}]

# Rows of a group at a corner, if every row reaches across its width
proc group_rows {x y} {
  global rows_by_y spare_group_rows row_pitch group_width
  set orients {}
  for {set i 0} {$i < $spare_group_rows} {incr i} {
    set row_y [expr {$y + $i * $row_pitch}]
    if {![dict exists $rows_by_y $row_y]} {
      return {}
    }
    set found ""
    foreach row [dict get $rows_by_y $row_y] {
      lassign $row x0 x1 orient
      if {$x >= $x0 && $x + $group_width <= $x1 && ($x - $x0) % $::site_width == 0} {
        set found $orient
      }
    }
    if {$found eq ""} {
      return {}
    }
    lappend orients $found
  }
  return $orients
}

# Offsets to try around a grid point, nearest first
set search [ord::microns_to_dbu $spare_search]
set offsets {}
for {set dy [expr {-$search / $row_pitch}]} {$dy <= $search / $row_pitch} {incr dy} {
  for {set dx [expr {-$search / $site_width}]} {$dx <= $search / $site_width} {incr dx 2} {
    lappend offsets [list [expr {abs($dx * $site_width) + abs($dy * $row_pitch)}] $dx $dy]
  }
}
set offsets [lsort -integer -index 0 $offsets]

# Find a free corner for each grid point of each region
set corners {}
set row_base [[lindex [$block getRows] 0] getBBox]
set x_base [$row_base xMin]
set y_base [$row_base yMin]
foreach region $spare_regions {
  lassign $region x0 y0 x1 y1 columns rows
  for {set j 0} {$j < $rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      set center_x [ord::microns_to_dbu [expr {$x0 + ($i + 0.5) * ($x1 - $x0) / $columns}]]
      set center_y [ord::microns_to_dbu [expr {$y0 + ($j + 0.5) * ($y1 - $y0) / $rows}]]
      set x [expr {$x_base + (($center_x - $group_width / 2 - $x_base) / $site_width) * $site_width}]
      set y [expr {$y_base + (($center_y - $group_height / 2 - $y_base) / $row_pitch) * $row_pitch}]
      set placed 0
      foreach offset $offsets {
        lassign $offset distance dx dy
        set try_x [expr {$x + $dx * $site_width}]
        set try_y [expr {$y + $dy * $row_pitch}]
        set orients [group_rows $try_x $try_y]
        if {$orients eq {}} {
          continue
        }
        if {![box_is_free $try_x $try_y [expr {$try_x + $group_width}] [expr {$try_y + $group_height}]]} {
          continue
        }
        lappend corners [list $try_x $try_y $orients]
        add_keepout $try_x $try_y [expr {$try_x + $group_width}] [expr {$try_y + $group_height}]
        set placed 1
        break
      }
      if {!$placed} {
        puts [format "Spare cells: no free place within %.2f um of (%.2f, %.2f)" $spare_search \
          [ord::dbu_to_microns $center_x] [ord::dbu_to_microns $center_y]]
      }
    }
  }
}

# Cover what the grid leaves out
# Sample the free sites of each cover box every 2 um along every eighth
# row, and add the group that reaches the most samples still out of reach
# until every sample is within the distance. A sample lies up to a site
# from a cell, so the reach is counted short by a margin.
if {[info exists spare_cover]} {
  set reach [ord::microns_to_dbu [expr {$spare_distance - $spare_cover_margin}]]
  set sample_step [ord::microns_to_dbu 2.0]
  set sample_bin [ord::microns_to_dbu 4.0]
  proc group_reach {x y px py} {
    global group_width group_height
    expr {max(abs($px - $x), abs($px - $x - $group_width)) + max(abs($py - $y), abs($py - $y - $group_height))}
  }
  # Leave out the boxes that the settings hold to a distance of their own
  if {![info exists spare_reach_boxes]} {
    set spare_reach_boxes {}
  }
  proc within_cover {x y} {
    global spare_cover spare_reach_boxes
    foreach box $spare_reach_boxes {
      lassign [lmap value [lrange $box 0 3] {ord::microns_to_dbu $value}] x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        return 0
      }
    }
    foreach box $spare_cover {
      lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        return 1
      }
    }
    return 0
  }

  # Take the samples, and mark those that the grid's groups reach
  set samples {}
  set sample_bins [dict create]
  set row_index 0
  foreach row_y [lsort -integer [dict keys $rows_by_y]] {
    if {[incr row_index] % 8} {
      continue
    }
    foreach row [dict get $rows_by_y $row_y] {
      lassign $row x0 x1
      for {set px [expr {$x0 + $sample_step / 2}]} {$px < $x1} {incr px $sample_step} {
        set py [expr {$row_y + $row_pitch / 2}]
        if {![within_cover $px $py] || ![box_is_free $px $py [expr {$px + 1}] [expr {$py + 1}] occupied_bins]} {
          continue
        }
        set covered 0
        foreach corner $corners {
          if {[group_reach [lindex $corner 0] [lindex $corner 1] $px $py] <= $reach} {
            set covered 1
            break
          }
        }
        if {!$covered} {
          dict lappend sample_bins "[expr {$px / $sample_bin}] [expr {$py / $sample_bin}]" [llength $samples]
          lappend samples [list $px $py]
        }
      }
    }
  }
  puts "Spare cells: [llength $samples] samples out of the grid's reach"

  # Find the free corners and the samples that each reaches
  set candidates {}
  set reached_by [dict create]
  set step_x [expr {40 * $site_width}]
  set step_y [expr {8 * $row_pitch}]
  set span [expr {$reach / $sample_bin + 1}]
  foreach box $spare_cover {
    lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
    set start_x [expr {$x_base + (($x0 - $x_base) / $site_width) * $site_width}]
    set start_y [expr {$y_base + (($y0 - $y_base) / $row_pitch) * $row_pitch}]
    for {set y $start_y} {$y + $group_height <= $y1} {incr y $step_y} {
      for {set x $start_x} {$x + $group_width <= $x1} {incr x $step_x} {
        set orients [group_rows $x $y]
        if {$orients eq {} || ![box_is_free $x $y [expr {$x + $group_width}] [expr {$y + $group_height}]]} {
          continue
        }
        set reached {}
        set bin_x [expr {($x + $group_width / 2) / $sample_bin}]
        set bin_y [expr {($y + $group_height / 2) / $sample_bin}]
        for {set bx [expr {$bin_x - $span}]} {$bx <= $bin_x + $span} {incr bx} {
          for {set by [expr {$bin_y - $span}]} {$by <= $bin_y + $span} {incr by} {
            if {![dict exists $sample_bins "$bx $by"]} {
              continue
            }
            foreach index [dict get $sample_bins "$bx $by"] {
              lassign [lindex $samples $index] px py
              if {[group_reach $x $y $px $py] <= $reach} {
                lappend reached $index
              }
            }
          }
        }
        if {[llength $reached]} {
          set candidate [llength $candidates]
          lappend candidates [list $x $y $orients [llength $reached]]
          foreach index $reached {
            dict lappend reached_by $index $candidate
          }
        }
      }
    }
  }

  # Add groups, most samples first
  set open [llength $samples]
  set added 0
  while {$open > 0} {
    set best -1
    set best_count 0
    set candidate 0
    foreach entry $candidates {
      if {[lindex $entry 3] > $best_count} {
        set best $candidate
        set best_count [lindex $entry 3]
      }
      incr candidate
    }
    if {$best < 0} {
      break
    }
    lassign [lindex $candidates $best] x y orients
    lset candidates $best 3 0
    if {![box_is_free $x $y [expr {$x + $group_width}] [expr {$y + $group_height}]]} {
      continue
    }
    lappend corners [list $x $y $orients]
    add_keepout $x $y [expr {$x + $group_width}] [expr {$y + $group_height}]
    incr added
    dict for {index reachers} $reached_by {
      if {$best ni $reachers} {
        continue
      }
      foreach other $reachers {
        lset candidates $other 3 [expr {[lindex $candidates $other 3] - 1}]
      }
      dict unset reached_by $index
      incr open -1
    }
  }
  puts "Spare cells: $added groups added to the grid's, $open samples left out of reach"
}

# Make the groups
set def_orients {R0 N MX FS MY FN R180 S}
set clock_net [[$block findBTerm $spare_clock_port] getNet]
set plan [open $build_dir/spares.txt w]
puts $plan "# instance master x_um y_um orient inputs"
set group 0
set cells 0
set area 0
foreach corner $corners {
  lassign $corner x y orients
  set prefix [format "%sg%02d_" $spare_prefix $group]
  set tie_net [odb::dbNet_create $block ${prefix}tie]
  set tie_made 0
  set index 0
  foreach master $group_masters slot $slots {
    lassign $slot row offset
    set inst [odb::dbInst_create $block $master $prefix$index]
    $inst setOrient [lindex $orients $row]
    $inst setLocation [expr {$x + $offset}] [expr {$y + $row * $row_pitch}]
    $inst setPlacementStatus FIRM
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]

    # Tie the inputs, and hang a flop's clock on the free clock
    set inputs {}
    set clocked [expr {[$master getName] in $spare_clocked}]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$mterm getIoType] eq "OUTPUT" && [$master getName] eq $spare_tie} {
        $iterm connect $tie_net
        set tie_made 1
      } elseif {[$mterm getIoType] eq "INPUT"} {
        if {$clocked && [$mterm getName] eq $spare_clock_pin} {
          $iterm connect $clock_net
          lappend inputs "[$mterm getName]:[$clock_net getName]"
        } else {
          $iterm connect $tie_net
          lappend inputs "[$mterm getName]:[$tie_net getName]"
        }
      }
    }

    # Leave the clocked flops free for the tree builder, which stops on a dont_touch sink
    if {!$clocked} {
      $inst setDoNotTouch 1
    }
    set box [$inst getBBox]
    puts $plan [format "%s %s %.3f %.3f %s %s" [$inst getName] [$master getName] \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [dict get $def_orients [$inst getOrient]] \
      [expr {[llength $inputs] ? [join $inputs ,] : "-"}]]
    incr index
  }
  if {!$tie_made} {
    error "spare cells: group $group has no $spare_tie"
  }
  $tie_net setDoNotTouch 1
  incr group
}
close $plan

set area_um2 [expr {$area / double([$block getDbUnitsPerMicron]) ** 2}]
puts [format "Spare cells: %d groups of %d cells, %d cells of %.2f um2, group %.3f x %.3f um" \
  $group [llength $spare_group] $cells $area_um2 [ord::dbu_to_microns $group_width] \
  [ord::dbu_to_microns $group_height]]
