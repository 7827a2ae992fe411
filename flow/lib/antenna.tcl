# ============================================================================
# antenna.tcl
# Antenna repair and timing on the global routes
# ============================================================================

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(BLOCK_DIR)/route.tcl

read_stage 6_groute.routes
set ::clock_tree_built 1
read_constraints func

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use [get_lib_cells $dont_use_cells]

# Timing is only reported here. The nets that cross the middle macro pair
# detour round it, which placement does not see, and their repair under
# incremental routing did not end in 20 minutes.
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
utl::report [format "Global routes: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns (scan_en free)" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
set_case_analysis 0 [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_groute.drv.rpt

# ============================================================================
# Antennas
# ============================================================================

repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
check_antennas -report_file $report_dir/6_groute.antenna.rpt

check_placement -verbose
global_connect

write_stage 6_groute
