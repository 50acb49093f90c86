# Rule check of a spliced layout

read_db $::env(STAGE_INPUT)
set_thread_count $::env(CHECK_THREADS)
drt::check_drc -output_file $::env(DRC_REPORT)
