# ============================================================================
# fix_extract.tcl : parasitics of the repaired slice for fix.tcl
# ============================================================================

source flow/settings.tcl

read_stage $::env(FIX_FROM)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$::env(FIX_TO)_before.spef
