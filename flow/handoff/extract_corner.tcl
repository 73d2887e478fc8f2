# ==============================================================
# extract_corner.tcl  parasitics of a final database, one RC corner
# ==============================================================

set_thread_count $::env(NUM_CORES)
read_db $::env(EXTRACT_DB)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
