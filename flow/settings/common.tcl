# Kit files

set platform_dir $::env(PLATFORM_DIR)
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site_name asap7sc7p5t
set row_height 0.27

# Cell flavors
set threshold_tags {R L SL}
set cell_lefs {}
foreach tag $threshold_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# Cell libraries of each corner
# Placement and repair use the slow corner alone. The clock tree and routing
# stages add the fast one for hold, and the typical one serves the views.
set lib_dir $platform_dir/lib/NLDM
set corner_codes {slow SS typical TT fast FF}
set corner_libs [dict create]
dict for {corner code} $corner_codes {
  set libs {}
  foreach tag $threshold_tags {
    lappend libs \
      $lib_dir/asap7sc7p5t_AO_${tag}VT_${code}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${tag}VT_${code}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${tag}VT_${code}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${tag}VT_${code}_nldm_220123.lib \
      $lib_dir/asap7sc7p5t_SIMPLE_${tag}VT_${code}_nldm_211120.lib.gz
  }
  dict set corner_libs $corner $libs
}
set slow_libs [dict get $corner_libs slow]

# Memories
set sram_masters {fakeram_256x128 fakeram_256x64}
set sram_lefs {}
set sram_libs {}
foreach master $sram_masters {
  lappend sram_lefs $platform_dir/lef/$master.lef
  lappend sram_libs $lib_dir/$master.lib
}

# Cells kept out of every repair
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_*}

# Special cells
set tap_master TAPCELL_ASAP7_75t_R
set port_buffer_master BUFx2_ASAP7_75t_R
# Input buffers are SLVT, because repair may not resize them and some inputs
# feed clock gate enables, whose clock arrives early
set input_buffer_master BUFx2_ASAP7_75t_SL

# Pin layers and tracks
# Every edge pin is on M4. A south-row tile is mirrored, and no origin puts
# the M4 and M6 pins of a mirrored copy on the top's tracks at once.
set pin_layer M4
set pin_track_pitch 0.048
set pin_track_offset 0.012
set south_pin_layer M5

# Pictures
set image_pixels 800
