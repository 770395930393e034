# ------------------------------------------------------------------
# extract.tcl    Parasitics of a routed database
# ------------------------------------------------------------------

source $::env(LAYOUT_BASE)
read_db $::env(EXTRACT_DB)
set_thread_count $::env(THREADS)

# The platform's rules hold one process corner, used for slow and fast
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
