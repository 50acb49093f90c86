# Placement picture

source flow/settings/common.tcl
source flow/settings/$::env(LEVEL).tcl

# Read the placed layout
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
if {$::env(LEVEL) == "qpa_array"} {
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
