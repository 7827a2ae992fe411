# ============================================================================
# groute.tcl
# Global routing and antenna repair
# ============================================================================

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(BLOCK_DIR)/route.tcl
source $::env(BLOCK_DIR)/eco.tcl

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

# A few hundred overflow stay where the detours round the middle macro pair
# meet the matcher at the east end of the lower band. They are left to
# detailed routing, and the report lists them.
global_route \
    -congestion_iterations 50 \
    -allow_congestion \
    -congestion_report_file $report_dir/6_groute.congestion.rpt \
    -verbose

# ============================================================================
# Repair on the routes
# ============================================================================

# The detours round the macros make many nets longer than placement
# estimated, so design rules, setup and hold are repaired again on the
# global routes, and the moved cells are routed anew.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin_ns -max_utilization 75

unset_case_analysis [get_ports scan_en]
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin_ns -max_buffer_percent 25 -max_utilization 75
set_dont_use [get_lib_cells $dont_use_cells]
set_case_analysis 0 [get_ports scan_en]

detailed_placement
global_route -end_incremental -allow_congestion \
    -congestion_report_file $report_dir/6_groute.incremental.rpt

# ============================================================================
# Antennas
# ============================================================================

repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
check_antennas -report_file $report_dir/6_groute.antenna.rpt

check_placement -verbose
global_connect

estimate_parasitics -global_routing
utl::report [format "Setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]

write_stage 6_groute
