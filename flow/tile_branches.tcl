# Tile clock branches

# Mean arrival of the top's own core_clk registers
set top_pins {}
foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
  set name [get_full_name [$pin instance]]
  if {[get_property [$pin instance] is_macro] || [string match $divider_pattern $name] || $name in $cfg_registers} {
    continue
  }
  lappend top_pins $pin
}
lassign [mean_arrival $top_pins] late_mean early_mean
set target [expr {$late_mean - $tile_clock_insertion + $tile_clock_offset}]
puts [format "Tile clock pins: target %.1f at the slow corner, top registers %.1f" $target $late_mean]

# Delay each tile's clock pin to the target
# The tree builder balances the tile pins on the tiles' timing views, which
# left two tiles of one column 30 ps early and every tile's registers some
# 8 ps ahead of the top's. Each added stage is a small buffer at the pin, in
# the middle channel, and a pin is left once it is within half a stage.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "qpa_tile"} {
    continue
  }
  set clock_pin [$inst findITerm core_clk]
  set pin [get_pins [$inst getName]/core_clk]
  set base [string map {. _ [ _ ] _ \\ {}} [$inst getName]]
  lassign [pin_center $clock_pin] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set stages 0
  while {$target - [get_property $pin arrival_max_rise] > $tile_half_stage} {
    incr stages
    if {$stages > 8} {
      error "the clock of [$inst getName] needs over 8 stages"
    }
    insert_buffer -buffer_cell $tile_clock_buffer -load_pins $pin -location $location \
      -buffer_name ${base}_clock_delay$stages -net_name ${base}_clock_delay$stages
    estimate_parasitics -placement
  }
  puts [format "  %s: %d stages, %.1f" [$inst getName] $stages [get_property $pin arrival_max_rise]]
}
