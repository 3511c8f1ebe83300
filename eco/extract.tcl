foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_EXTRACT_DEF)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(ECO_EXTRACT_SPEF)
