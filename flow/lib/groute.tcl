# ============================================================================
# groute.tcl
# Global routing
# ============================================================================

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(BLOCK_DIR)/route.tcl

read_stage 5_cts
set ::clock_tree_built 1
read_constraints func

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use [get_lib_cells $dont_use_cells]

# ============================================================================
# Global routing
# ============================================================================

foreach {layer adjustment} $route_layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
foreach {box layer adjustment} $route_region_adjustment {
    set_global_routing_region_adjustment $box -layer $layer -adjustment $adjustment
}

# A few hundred overflow stay where the detours round the middle macro pair
# meet the matcher at the east end of the lower band. They are left to
# detailed routing, and the report lists them.
global_route \
    -congestion_iterations 50 \
    -allow_congestion \
    -congestion_report_file $report_dir/6_groute.congestion.rpt \
    -verbose

write_stage 6_groute.routes
