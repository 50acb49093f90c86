# Extraction of an unchanged routed copy

source power/measures/vt_session.tcl

# Extract the wires as the flow's final stage does
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [file join $build_dir 6_final.spef]
puts "Extracted $::env(STAGE_INPUT) into [file join $build_dir 6_final.spef]"
