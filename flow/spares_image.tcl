# Spare cell picture

source flow/settings/common.tcl
foreach settings_file $::env(LEVEL_SETTINGS) {
  source $settings_file
}

# Read the layout
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
if {$::env(TOP) eq "qpa_array"} {
  foreach lef $sram_lefs {
    read_lef $lef
  }
  read_lef $::env(TILE_LEF)
}
read_def $::env(IMAGE_DEF)

# Highlight the spares over the placed cells
# Selection works only in the GUI, which runs offscreen here.
set spares [select -type Inst -name $spare_prefix* -highlight 1]
puts "Highlighted $spares spare cells"
if {$spares == 0} {
  error "no cell named $spare_prefix*"
}
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
gui::fit
save_image -area $area -width $image_pixels \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Nets/Signal} false} \
  -display_option {{Nets/Clock} false} \
  -display_option {{Misc/Scale bar} true} \
  -display_option {{Misc/Instances/Names} false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $::env(IMAGE_FILE)
exit
