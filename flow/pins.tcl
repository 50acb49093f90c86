# Pins

source flow/open.tcl

# Place every port where the pin plan puts it
source $build_dir/pins_place.tcl

write_def $::env(STAGE_OUTPUT).def
write_db $::env(STAGE_OUTPUT).odb
