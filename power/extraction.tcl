# Extraction of a routed DEF

proc require_file {path} {
  if {![file readable $path]} {
    error "extraction: missing input $path"
  }
  return $path
}

# Read the layout
foreach lef $::env(EXTRACT_LEFS) {
  read_lef [require_file $lef]
}
read_def [require_file $::env(EXTRACT_DEF)]
puts "extraction: read [llength [[ord::get_db_block] getNets]] nets from $::env(EXTRACT_DEF)"

# Extract with the kit's rules
extract_parasitics -ext_model_file [require_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
write_spef $::env(EXTRACT_SPEF)
puts "extraction: wrote $::env(EXTRACT_SPEF)"
