# ============================================================================
# final.tcl
# Fill, parasitics and the hand-off views
# ============================================================================

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(BLOCK_DIR)/route.tcl

read_stage 7_eco2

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

# The kit's rules give nominal wires. The slow and fast files scale them by
# the spread that sign-off takes for maximum and minimum RC.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/8_final.typ.spef

foreach {corner factor} $rc_corner_factors {
    adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
    write_spef $build_dir/8_final.$corner.spef
    adjust_rc -res_factor [expr {1.0 / $factor}] -cc_factor [expr {1.0 / $factor}] -gndc_factor [expr {1.0 / $factor}]
}

file rename -force $build_dir/8_final.odb.partial $build_dir/8_final.odb
