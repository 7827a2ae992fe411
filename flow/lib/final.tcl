# ============================================================================
# final.tcl
# Fill, parasitics and the hand-off views
# ============================================================================

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(BLOCK_DIR)/route.tcl
source $::env(FLOW_DIR)/lib/extraction.tcl

read_stage 7_fix

# ============================================================================
# Fill
# ============================================================================

filler_placement $fill_cells
global_connect
check_placement -verbose

# the database and DEF are written before extraction, which drops the
# router's patches; the database takes its name once every view exists
write_db $build_dir/8_final.odb.partial
write_def $build_dir/8_final.def
write_verilog -remove_cells $fill_cells $build_dir/8_final.v
write_abstract_lef -bloat_occupied_layers $build_dir/8_final.lef

# ============================================================================
# Parasitics
# ============================================================================

# nominal wires, and the slow and fast corners as the sign-off scales them
write_corner_spefs $build_dir/8_final 1

file rename -force $build_dir/8_final.odb.partial $build_dir/8_final.odb
