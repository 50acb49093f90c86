# Placement picture

source flow/settings/common.tcl
# A level of the low-power base reads its release 1.0 level's settings first
set top_name $::env(LEVEL)
if {[info exists ::env(TOP)] && $::env(TOP) ne ""} {
  set top_name $::env(TOP)
}
if {$::env(LEVEL) ne $top_name} {
  source flow/settings/$top_name.tcl
}
source flow/settings/$::env(LEVEL).tcl

# Read the placed layout
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
if {$top_name == "qpa_array"} {
  foreach lef $sram_lefs {
    read_lef $lef
  }
  read_lef $::env(TILE_LEF)
}
read_def $::env(IMAGE_DEF)

# Draw cells and macros without the supply nets
set die [[ord::get_db_block] getDieArea]
set longest [ord::dbu_to_microns [expr {max([$die dx], [$die dy])}]]
save_image -resolution [expr {$longest / $image_pixels}] \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Misc/Scale bar} true} \
  $::env(IMAGE_FILE)
