# Power grid

source flow/open.tcl

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay the rails and the lower straps
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layers
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $m6_strap_pitch -offset $m6_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

if {$top_level} {
  # Lay the upper straps, with M8 and M9 for power alone
  add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
    -pitch $m7_strap_pitch -offset $m7_strap_offset
  add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -spacing $m8_strap_spacing \
    -pitch $m8_strap_pitch -offset $m8_strap_offset
  add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -spacing $m9_strap_spacing \
    -pitch $m9_strap_pitch -offset $m9_strap_offset

  # Widen the cut pitch above M6, because the default via arrays break V6 and V8 spacing
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

  # Join the tiles' M6 pins from the M7 straps
  define_pdn_grid -name tiles -voltage_domains CORE -macro -cells qpa_tile \
    -halo [lrepeat 4 $tile_grid_halo]
  add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

  # Join the memories' M4 pins from the M5 straps
  define_pdn_grid -name memories -voltage_domains CORE -macro -cells $sram_masters \
    -halo [lrepeat 4 $sram_grid_halo]
  add_pdn_connect -grid memories -layers {M4 M5}
}

pdngen

# Check that every supply shape is joined
check_power_grid -net VDD
check_power_grid -net VSS

write_def $::env(STAGE_OUTPUT).def
write_db $::env(STAGE_OUTPUT).odb
