# Extraction of one routed layout, in a session of its own
read_db $::env(ODB)
set_thread_count $::env(THREADS)
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
