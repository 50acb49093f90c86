# Spare cells

# Sourced by the scan stitching stage after the chains are built, so that
# neither the scan swap nor the stitch sees a spare flop.
set db [ord::get_db]
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_pitch [ord::microns_to_dbu $row_height]
set bin_size [ord::microns_to_dbu 2.0]

# Record a keep-out box in the bins it touches
proc add_keepout {x0 y0 x1 y1} {
  global keepout_bins bin_size
  for {set bx [expr {$x0 / $bin_size}]} {$bx <= $x1 / $bin_size} {incr bx} {
    for {set by [expr {$y0 / $bin_size}]} {$by <= $y1 / $bin_size} {incr by} {
      dict lappend keepout_bins "$bx $by" [list $x0 $y0 $x1 $y1]
    }
  }
}

proc box_is_free {x0 y0 x1 y1} {
  global keepout_bins bin_size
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
set keepout_bins [dict create]
set pin_clearance [ord::microns_to_dbu $spare_pin_clearance]
set macro_clearance [ord::microns_to_dbu $spare_macro_clearance]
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
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$iterm getBBox]
      add_keepout [expr {[$pin xMin] - $pin_clearance}] [expr {[$pin yMin] - $pin_clearance}] \
        [expr {[$pin xMax] + $pin_clearance}] [expr {[$pin yMax] + $pin_clearance}]
    }
  }
  add_keepout [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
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
