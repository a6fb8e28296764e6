# ============================================================================
# fix_extract.tcl : parasitics of the repaired slice for fix.tcl
# ============================================================================

source flow/settings.tcl

read_stage eco
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/fix_before.spef
