# Macro placement

set block [ord::get_db_block]

# Find the memories and the tiles by master
set srams {}
set tiles {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master == "qpa_tile"} {
    lappend tiles $inst
  } elseif {$master in $sram_masters} {
    lappend srams $inst
  }
}
puts "Found [llength $srams] memories and [llength $tiles] tiles"

# Keep cells a halo away from a macro
proc set_halo {inst halo} {
  set distance [ord::microns_to_dbu $halo]
  odb::dbBox_create $inst $distance $distance $distance $distance
}

# Fill the slots of each memory role in name order
foreach role {broadcast collector program} {
  set members {}
  foreach inst $srams {
    if {[regexp [set ${role}_pattern] [string map {\\ {}} [$inst getName]]]} {
      lappend members [$inst getName]
    }
  }
  set members [lsort -dictionary $members]
  set slots [lsearch -all -inline -index 0 $sram_slots $role]
  if {[llength $members] != [llength $slots]} {
    error "[llength $members] $role memories for [llength $slots] slots"
  }
  foreach name $members slot $slots {
    lassign $slot role x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    set_halo [$block findInst $name] $sram_halo
    puts "Placed $name at $x $y $orient"
  }
}

# Place the tiles by the row and column in their names
foreach inst $tiles {
  if {![regexp $tile_name_pattern [string map {\\ {}} [$inst getName]] -> row column]} {
    error "cannot tell the row of tile [$inst getName]"
  }
  lassign [lindex $tile_rows [expr {$row == "north" ? 0 : 1}]] y orient
  set x [lindex $tile_x $column]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  set_halo $inst $tile_halo
}

# Fix the macros
foreach inst [concat $srams $tiles] {
  $inst setPlacementStatus FIRM
}
