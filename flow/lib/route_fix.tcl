# ============================================================================
# route_fix.tcl
# Slew, capacitance and fanout on the extraction of the repaired routes
# ============================================================================

# The repair rounds (route_eco.tcl) time the nets that they make or change
# on the placement estimate. In release 1.4 the sign-off's extraction of
# the second round's routes found a fanout buffer that round had added,
# fanout45002 (sg13g2_buf_1), driving 303.3 fF against its 300 fF limit at
# slow; the net carries antenna diodes, which count as capacitance. This
# stage reads the second round's routes on their own extraction
# (route_spef.tcl), repairs slew, capacitance and fanout there in both
# modes with the repair rounds' margins, and routes again only the nets of
# the cells that it changed, and the nets that the router's last check of
# those routes still marks. With nothing to repair and no marker it writes
# the routes as they are.

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(BLOCK_DIR)/route.tcl
source $::env(BLOCK_DIR)/droute.tcl
source $::env(BLOCK_DIR)/eco.tcl
source $::env(FLOW_DIR)/lib/guides.tcl
source $::env(FLOW_DIR)/lib/route_checks.tcl

set fix_from  7_eco2
set fix_stage 7_fix

read_stage $fix_from
set ::clock_tree_built 1

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use [get_lib_cells $dont_use_cells]
set_dont_use [get_lib_cells $hold_cells]
foreach {layer adjustment} $route_layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
foreach {box layer adjustment} $route_region_adjustment {
    set_global_routing_region_adjustment $box -layer $layer -adjustment $adjustment
}
set block [ord::get_db_block]

# each cell's master and location, and each net's pins, before the repair
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set net_pins {}
foreach net [$block getNets] {
    dict set net_pins [$net getName] [lsort [lmap term [$net getITerms] { $term getName }]]
}

# nets that the repair made or whose pins it changed
proc changed_nets {} {
    set nets {}
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        set pins [lsort [lmap term [$net getITerms] { $term getName }]]
        if {![dict exists $::net_pins $name] || [dict get $::net_pins $name] ne $pins} {
            lappend nets $net
        }
    }
    return $nets
}

# The extraction goes on every net, and a net that the repair makes or
# changes gets the placement estimate, as in the repair rounds. A mode is
# timed on a cleared timer, with its constraints read again over the
# parasitics, as the repair rounds and the sign-off read them.
proc load_parasitics {} {
    estimate_parasitics -placement
    foreach {corner factor} $::rc_corner_factors {
        read_spef -corner $corner $::build_dir/$::fix_from.$corner.spef
    }
    foreach net [changed_nets] {
        foreach timed [get_nets -quiet [$net getName]] {
            est::estimate_parasitic_net $timed
        }
    }
}

proc time_mode {mode} {
    sta::clear_sta
    if {[namespace exists ::clock_arrival]} {
        set ::clock_arrival::referenced {}
    }
    read_constraints $mode
    load_parasitics
    read_constraints $mode
    load_parasitics
}

proc report_slack {label} {
    utl::report [format "%s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $label \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] \
        [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# ============================================================================
# Repair on the extraction
# ============================================================================

global_route -start_incremental

# The design is reported unrouted to the repair, so that a net that it
# changes keeps its placement estimate (see route_eco.tcl).
rename design_is_routed design_has_wires
proc design_is_routed {args} {
    return 0
}

foreach mode {func shift} {
    time_mode $mode
    report_slack "Extracted routes, $mode"
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/$fix_stage.drv_before.$mode.rpt
    repair_design -slew_margin 10 -cap_margin 10
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/$fix_stage.drv.$mode.rpt
    report_slack "Repaired, $mode"
}
time_mode func
report_slack "Repaired, func"

rename design_is_routed {}
rename design_has_wires design_is_routed

# ============================================================================
# Legalization and routes to redo
# ============================================================================

# only new and resized cells may move, as in the repair rounds
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# the wires of every net on a cell that is new, resized or moved, of every
# net whose pins changed, and of every net that the router's last check of
# the repaired routes marks
set changed_cells 0
set nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    incr changed_cells
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}
foreach net [changed_nets] {
    dict set nets [$net getName] $net
}
set marked 0
set channel [open $report_dir/$fix_from.drc.rpt]
while {[gets $channel line] >= 0} {
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets $name $net
            incr marked
        }
    }
}
close $channel

global_route -end_incremental -allow_congestion
unmark_congested_guides
set destroyed 0
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
utl::report "$changed_cells cells new, resized or moved, $marked router markers; [dict size $nets] nets routed again, $destroyed wires destroyed"
check_placement -verbose
global_connect

# ============================================================================
# Routing, antennas and facing cuts
# ============================================================================

set_thread_count $droute_threads
set route_options [list -droute_end_iter 7 -verbose 1]
if {[dict size $nets]} {
    detailed_route {*}$route_options -output_drc $report_dir/$fix_stage.drc.rpt
}
antenna_and_cut_rounds $fix_stage 8 $route_options

write_stage $fix_stage
