# Spare cell edits on the routed array

source flow/open.tcl
set block [ord::get_db_block]

# Take a pin off whatever net holds it
proc disconnect_pin_any {name} {
  set iterm [[ord::get_db_block] findITerm $name]
  if {$iterm eq "NULL"} {
    error "no pin $name"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
}

# Note every cell's master and place
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Rewire the spares
# Logic spares are dont_touch so that repair leaves them alone. The taken
# ones are freed for the edit and held again after it.
set edit_text [read [set edit_file [open $::env(ECO_EDITS)]]]
close $edit_file
regexp {set eco_taken_spares (\[list[^\n]*\])} $edit_text -> taken_list
foreach name [subst $taken_list] {
  set inst [$block findInst $name]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
}
source $::env(ECO_EDITS)
foreach name $eco_taken_spares {
  [$block findInst $name] setDoNotTouch 1
}
puts "Rewired [llength $eco_taken_spares] spare cells and made [llength $eco_new_nets] nets"

# Check that no cell was added, removed, resized or moved
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    error "cell $name was added"
  }
  if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    error "cell $name changed its master or place"
  }
  incr count
}
if {$count != [dict size $start_cells]} {
  error "cells were removed"
}
puts "Cells unchanged: $count"

write_def $::env(STAGE_OUTPUT).def
write_verilog $::env(STAGE_OUTPUT).v
