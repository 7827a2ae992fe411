# ============================================================================
# route_spef.tcl
# Parasitics of the detailed routes for a repair round
# ============================================================================

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(BLOCK_DIR)/route.tcl
source $::env(FLOW_DIR)/lib/extraction.tcl

# the routes of the stage that the repair round starts from
set stage [expr {[info exists ::env(SPEF_STAGE)] ? $::env(SPEF_STAGE) : "7_droute"}]
read_stage $stage

# Extraction rewrites the routes and drops the router's patches, after
# which the router meets over a million violations in the repair stage.
# It runs in this session of its own, and the repair reads the files.
write_corner_spefs $build_dir/$stage 0
