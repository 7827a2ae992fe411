# ============================================================================
# route_spef.tcl
# Parasitics of the detailed routes for a repair round
# ============================================================================

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(BLOCK_DIR)/route.tcl

# the routes of the stage that the repair round starts from
set stage [expr {[info exists ::env(SPEF_STAGE)] ? $::env(SPEF_STAGE) : "7_droute"}]
read_stage $stage

# Extraction rewrites the routes and drops the router's patches, after
# which the router meets over a million violations in the repair stage.
# It runs in this session of its own, and the repair reads the files.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach {corner factor} $rc_corner_factors {
    adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
    write_spef $build_dir/$stage.$corner.spef
    adjust_rc -res_factor [expr {1.0 / $factor}] -cc_factor [expr {1.0 / $factor}] -gndc_factor [expr {1.0 / $factor}]
}
