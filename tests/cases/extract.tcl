# Case extraction

set platform $::env(PLATFORM_DIR)
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow fast} {
  write_spef $::env(EXTRACT_OUT)/$corner.spef
}
