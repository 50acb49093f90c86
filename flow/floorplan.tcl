# Floorplan

source flow/open.tcl
source $build_dir/floorplan.tcl

# Make the outline, rows and tracks
initialize_floorplan -die_area $die_area -core_area $core_area -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# Place the memories and tiles
if {$top_level} {
  source flow/place_macros.tcl
}

write_def $::env(STAGE_OUTPUT).def
write_db $::env(STAGE_OUTPUT).odb
