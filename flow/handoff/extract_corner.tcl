# ==============================================================
# extract_corner.tcl  scaled parasitics of a final database
# ==============================================================

set_thread_count $::env(NUM_CORES)
read_db $::env(EXTRACT_DB)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
adjust_rc -cc_factor $::env(EXTRACT_SCALE) -gndc_factor $::env(EXTRACT_SCALE)
write_spef $::env(EXTRACT_SPEF)
