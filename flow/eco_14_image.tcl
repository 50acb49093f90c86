# Picture of the spares that a change took

source flow/settings/common.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs [list $::env(TILE_LEF)]] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Highlight the taken spares over the placed cells
set taken_file [open $::env(TAKEN)]
set count 0
foreach line [split [read $taken_file] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  incr count [select -type Inst -name [lindex $line 0] -highlight 1]
}
close $taken_file
puts "Highlighted $count taken spare cells"
if {$count == 0} {
  error "no taken spare was found"
}
gui::fit
save_image -area $::env(IMAGE_AREA) -width 900 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Nets/Signal} false} \
  -display_option {{Nets/Clock} false} \
  -display_option {{Misc/Scale bar} true} \
  -display_option {{Misc/Instances/Names} false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $::env(IMAGE_FILE)
exit
