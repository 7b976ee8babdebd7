# ============================================================================
# final.tcl : final database, netlist, DEF and parasitics
# ============================================================================

source flow/common/open.tcl

set final $::env(FLOW_FINAL)

# ----------------------------------------------------------------------------
# Filler cells
# ----------------------------------------------------------------------------
filler_placement $final_fill_cells
global_connect
check_supplies

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_db $final.odb
write_verilog $final.v
write_def $final.def

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final.spef
