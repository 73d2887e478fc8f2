# ==============================================================
# extract.tcl  parasitics of a routed top database
# ==============================================================

source [file join [file dirname [info script]] session.tcl]
read_db $::env(EXTRACT_DB)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_corner_spefs $::env(EXTRACT_SPEF)
