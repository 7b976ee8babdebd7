# ============================================================================
# extract.tcl : parasitics of a routed database, in a session of its own
# ============================================================================

# Extraction re-encodes the wires that it reads, and a detailed route on
# the same database afterwards found hundreds of thousands of violations
# on nets that had not changed. A stage that routes again reads its input's
# parasitics from this session instead.
source flow/common/open.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(FLOW_SPEF)
