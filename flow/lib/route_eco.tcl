# ============================================================================
# route_eco.tcl
# Timing, design-rule and antenna repair on the detailed routes
# ============================================================================

# The repair runs in two rounds, each on the extraction of the routes that
# it starts from (route_spef.tcl). The first (7_eco, on 7_droute) removes
# hold cells that the extraction does not need, trims the clock tree and
# repairs. The second (7_eco2, on 7_eco) repairs again what the first
# round's new cells and nets left once they are routed and extracted: in
# run eco-6 the first round timed the trimmed clock nets on the placement
# estimate and read +0.081 ns of hold in shift, where sign-off read
# -0.100 ns at fast on the routes.
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set eco_from  [dict get {1 7_droute 2 7_eco} $eco_round]
set eco_stage [dict get {1 7_eco 2 7_eco2} $eco_round]

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(BLOCK_DIR)/route.tcl
source $::env(BLOCK_DIR)/droute.tcl
source $::env(BLOCK_DIR)/eco.tcl
source $::env(BLOCK_DIR)/clock.tcl
source $::env(FLOW_DIR)/lib/guides.tcl
source $::env(FLOW_DIR)/lib/balance.tcl
source $::env(FLOW_DIR)/lib/clock_trim.tcl

read_stage $eco_from
set ::clock_tree_built 1

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use [get_lib_cells $dont_use_cells]
foreach {layer adjustment} $route_layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
foreach {box layer adjustment} $route_region_adjustment {
    set_global_routing_region_adjustment $box -layer $layer -adjustment $adjustment
}
set block [ord::get_db_block]

# the pins of every net before the repair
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

# The placement estimate goes on every net and the extracted SPEF of
# route_spef.tcl over it. Unchanged nets keep their extracted values, and a
# net that the repair makes or changes gets an estimate of its own. The
# global routes' estimate is not used here, since the guides read back from
# the routed database miss some pins and repair_design then stops with
# RSZ-0074.
proc load_parasitics {} {
    estimate_parasitics -placement
    foreach {corner factor} $::rc_corner_factors {
        read_spef -corner $corner $::build_dir/$::eco_from.$corner.spef
    }
    foreach net [changed_nets] {
        foreach timed [get_nets -quiet [$net getName]] {
            est::estimate_parasitic_net $timed
        }
    }
}

# OpenSTA can neither replace nor unset an input delay with a reference
# pin, so a mode is timed on a cleared timer, with the sign-off helper's
# record of those delays emptied as well.
proc clear_timer {} {
    sta::clear_sta
    if {[namespace exists ::clock_arrival]} {
        set ::clock_arrival::referenced {}
    }
}

# at_mean_arrival picks the port reference register while the SDC is
# read, and a cleared timer holds no parasitics. Picked without wires, the
# shift reference (u_host_access/west_word[0]) clocked 0.06 ns earlier at
# fast than sign-off's, and the APB read-data hold cells were downsized to
# +0.002 ns at sign-off in release 1.3. The constraints are therefore read
# again over the parasitics, as sign-off reads them. The first read only
# sets the wire RC that the estimate needs.
proc time_mode {mode} {
    clear_timer
    read_constraints $mode
    array unset ::clock_arrival::chosen
    clear_timer
    load_parasitics
    read_constraints $mode
    load_parasitics
    foreach name [lsort [array names ::clock_arrival::chosen]] {
        utl::report "$mode: ports of [lindex [split $name ,] 0] count from [lindex [split $name ,] 1]"
    }
    array unset ::clock_arrival::chosen
}

proc report_slack {label} {
    utl::report [format "%s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $label \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] \
        [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

time_mode func
report_slack "Detailed routes, func"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/$eco_stage.drv_before.rpt

proc antenna_nets {report} {
    set count 0
    set channel [open $report]
    while {[gets $channel line] >= 0} {
        if {[string match "Net:*" $line]} {
            incr count
        }
    }
    close $channel
    return $count
}

# Cut pairs of different signal nets on the given layers whose facing
# edges lie at most gap apart and overlap by at least overlap. Each pair
# gives the layer, the net of its second cut and that cut's box.
proc facing_cuts {layers gap overlap} {
    set gap     [ord::microns_to_dbu $gap]
    set overlap [ord::microns_to_dbu $overlap]
    set bin     2000
    set cuts    {}
    set decoder [odb::dbWireDecoder]
    foreach net [$::block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net isSpecial]} continue
        $decoder begin $wire
        set x 0
        set y 0
        while {[set code [$decoder next]] != 12} {
            if {$code == 4 || $code == 5} {
                lassign [$decoder getPoint] x y
                continue
            }
            if {$code == 6} {
                set via [$decoder getVia]
            } elseif {$code == 7} {
                set via [$decoder getTechVia]
            } else {
                continue
            }
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "CUT" || [$layer getName] ni $layers} continue
                set cut [list [$layer getName] $net [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                dict lappend cuts [list [$layer getName] [expr {($x + [$box xMin]) / $bin}] [expr {($y + [$box yMin]) / $bin}]] $cut
            }
        }
    }

    set pairs {}
    dict for {key group} $cuts {
        lassign $key layer column row
        set near {}
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                set other [list $layer [expr {$column + $dx}] [expr {$row + $dy}]]
                if {[dict exists $cuts $other]} {
                    lappend near {*}[dict get $cuts $other]
                }
            }
        }
        foreach first $group {
            lassign $first - net1 ax1 ay1 ax2 ay2
            foreach second $near {
                lassign $second - net2 bx1 by1 bx2 by2
                if {$net1 eq $net2 || [$net1 getId] >= [$net2 getId]} continue
                set gap_x    [expr {max($bx1 - $ax2, $ax1 - $bx2)}]
                set gap_y    [expr {max($by1 - $ay2, $ay1 - $by2)}]
                set common_x [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
                set common_y [expr {min($ay2, $by2) - max($ay1, $by1)}]
                if {($gap_x >= 0 && $gap_x <= $gap && $common_y >= $overlap)
                    || ($gap_y >= 0 && $gap_y <= $gap && $common_x >= $overlap)} {
                    lappend pairs [list $layer $net2 [list $bx1 $by1 $bx2 $by2]]
                }
            }
        }
    }
    return $pairs
}

# ============================================================================
# Hold cells the extraction does not need
# ============================================================================

# The clock and global-route stages repair hold on estimates. In route-9
# the clock stage's shift repair put delay cells on 18 APB read-data
# outputs, which keep over 0.16 ns of hold slack without them on the
# extraction. A hold cell is removed where every path through it keeps the
# margin less the delay of every hold cell on the path, in both modes and
# at every corner.
proc hold_cells_needed {names} {
    set needed {}
    foreach name $names {
        foreach corner $::flow_corners {
            foreach path_end [find_timing_paths -through [get_pins $name/X] -path_delay min -corner $corner \
                -group_path_count 10 -endpoint_path_count 1] {
                set delay 0.0
                set input 0.0
                foreach point [get_property $path_end points] {
                    set pin [get_full_name [get_property $point pin]]
                    if {[regexp {^hold\d+/A$} $pin]} {
                        set input [get_property $point arrival]
                    } elseif {[regexp {^hold\d+/X$} $pin]} {
                        set delay [expr {$delay + [get_property $point arrival] - $input}]
                    }
                }
                if {[get_property $path_end slack] - $delay < $::hold_margin_ns} {
                    dict set needed $name 1
                }
            }
        }
    }
    return [dict keys $needed]
}

# The second round keeps every hold cell: the first has removed those that
# its extraction did not need.
if {$eco_round == 1} {
    set hold_names [lmap inst [$block getInsts] {
        if {![regexp {^hold\d+$} [$inst getName]]} continue
        $inst getName
    }]
    set needed [hold_cells_needed $hold_names]
    time_mode shift
    set needed [lsort -unique [concat $needed [hold_cells_needed $hold_names]]]

    # remove_buffers refuses the kit's delay cells (RSZ-0097), so each cell's
    # loads move to its input net. A cell that drives a port stays.
    set spare {}
    foreach name $hold_names {
        set cell   [$block findInst $name]
        set input  [[$cell findITerm A] getNet]
        set output [[$cell findITerm X] getNet]
        if {$name in $needed || [llength [$output getBTerms]]} continue
        foreach term [$output getITerms] {
            if {[$term isInputSignal]} {
                $term disconnect
                $term connect $input
            }
        }
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $output
        lappend spare $name
    }
    utl::report "[llength $spare] of [llength $hold_names] hold cells removed"

    # A net that took over a removed cell's loads keeps its wire to the cell's
    # old pin. That wire goes now, and the net is routed again with the
    # repair's nets.
    foreach net [changed_nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    time_mode func
    report_slack "Spare hold cells removed, func"
}

# ============================================================================
# Repair in func
# ============================================================================

# The router cannot read back its own wires that end in an extended point
# (decoder code 5, POINT_EXT), found at macro pins, and stops on them with
# DRT-1010, so those nets are routed again too. Their wires go before the
# incremental global route starts (see below).
set extended {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} continue
    $decoder begin $wire
    while {[set code [$decoder next]] != 12} {
        if {$code == 5} {
            dict set extended [$net getName] $net
            break
        }
    }
}
dict for {name net} $extended {
    odb::dbWire_destroy [$net getWire]
}

# each cell's master and location before the repair
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

# repair_timing moves the parasitics of a routed design to the incremental
# global routes, whose guides read back from the database miss some pins
# (EST-0026). The design is reported unrouted to it until the repair ends,
# so that a changed net keeps its placement estimate.
rename design_is_routed design_has_wires
proc design_is_routed {args} {
    return 0
}

# ============================================================================
# Clock trim on the extraction
# ============================================================================

# The clock stage balances clk_core on the placement estimate, which misses
# what the routes do per branch. On release 1.3 the chan branch came 0.21 ns
# earlier on the extraction than on that estimate, and a capture subtree
# whose net runs round the east macro pair 0.17 ns later, so the registers
# outside the matcher spread over 0.59 ns. The tree is trimmed here before
# any repair: registers outside the matcher's branch within the window
# (derated) of the latest, a delay chain only where the paths that its
# registers launch keep the margin, and SRAM clock pins no earlier than the
# latest sink less the span. The new cells stand beside the cells they
# follow, and their nets are routed with the repair's. A window of 0.28 ns
# left clk_core at 0.652 ns of skew at slow (run eco-2). One of 0.20 ns
# (run eco-5) moved 28 subtrees and added 116 delay cells, whose delay and
# rerouted nets came out later than the estimate that placed them: the
# skew read 0.691 ns, the insertion 3.068 ns, and shift hold -0.064 ns on
# APB writes into u_host_access. The window therefore stays at 0.28 ns.
# The second round leaves the trimmed tree as it is.
if {$eco_round == 1} {
    set clock_trim_window       0.28
    set clock_trim_setup_margin 0.05
    set clock_macro_span        0.58
    set core_root [$block findInst [string map {/ \\/} [lindex $clock_roots 0]]]
    trim_clock_tree $core_root clk_core [dict keys $clock_branch_delays] $clock_trim_window $clock_delay_step \
        $clock_delay_cell $clock_trim_setup_margin $clock_macro_span {time_mode func} $report_dir/$eco_stage.clock_trim.rpt
    report_slack "Clock trimmed, func"
}

# ============================================================================
# Design and timing repair
# ============================================================================

# Wires longer than this get repeaters. On release 1.3's slow extraction the
# long nets across the lower band read about 0.9 ohm/um and 0.18 fF/um
# (net24162: 4,387 ohm and 0.895 pF over 4,866 um of route), twice the
# placement estimate's resistance, and single buffers driving 1.7 to 2 mm
# lost up to 1.6 ns in their wires. With about 0.13 ns of a repeater's own
# delay at slow, the delay per micron is least near 1,250 um, the square
# root of 0.13 ns over r c / 2. The limit is set here only: given to the
# repairs at placement, on the clock tree and on the global routes (run
# wire-1), it left global-route setup at -1.366 ns against -0.328 ns.
set max_wire_um 1000
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length $max_wire_um

# A logic gate on a failing setup path whose output slew passes 1 ns
# gets a buffer beside it, which takes over its loads. On eco-6's repaired
# routes the worst path lost 0.93 ns on one o21ai_1, the kit's only size,
# whose route to a buffer 130 um away ran round the congestion below
# u_hist1 and held 0.16 pF of wire; a buf_8 beside it took the flow's
# worst slack there from -0.811 to -0.356 ns on the estimate of its nets.
set slow_driver_slew   1.0
set slow_driver_buffer sg13g2_buf_8

proc buffer_slow_drivers {slew_limit buffer_cell} {
    set drivers {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max 0] {
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            set cell [get_cells -of_objects $pin]
            if {[regexp {^sg13g2_(buf|inv|dlygate)} [get_property $cell ref_name]]} continue
            if {[get_property $pin slew_max] > $slew_limit} {
                dict set drivers [get_full_name $pin] [list [get_full_name $cell] [get_full_name [get_nets -of_objects $pin]]]
            }
        }
    }
    set index 0
    dict for {pin names} $drivers {
        lassign $names cell net
        set inst [$::block findInst [string map {/ \\/} $cell]]
        set term [$inst findITerm [lindex [split $pin /] end]]
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell $buffer_cell -net $net -buffer_name slow_driver_buffer \
            -net_name slow_driver_net -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]

        # insert_buffer numbers the names, so the new buffer is found on the driver's net
        foreach load [[$term getNet] getITerms] {
            if {[$load isInputSignal] && [string match slow_driver_buffer* [[$load getInst] getName]]} {
                set buffer [$load getInst]
            }
        }
        set output [[$buffer findITerm X] getNet]
        foreach timed [concat [get_nets -quiet [[$term getNet] getName]] [get_nets -quiet [$output getName]]] {
            est::estimate_parasitic_net $timed
        }
        utl::report "$pin drives [$output getName] through [$buffer getName]"
        incr index
    }
    utl::report "$index slow drivers on failing setup paths buffered"
}

buffer_slow_drivers $slow_driver_slew $slow_driver_buffer
report_slack "Slow drivers buffered, func"

# Setup is repaired by sizing and pin swaps alone, so that the detailed
# router meets no nets beyond those of the design-rule and hold repairs.
# Buffering was tried in the second round of run eco-7 on eco-6's routes:
# it took the worst slack from -0.835 to -0.580 ns on the flow's
# extraction, but the endpoints under zero from 175 to 611 and their total
# from -25.0 to -51.3 ns, each buffered net then timed on the placement
# estimate. Removing a buffer merges the routes of two nets, which stops
# the global router with GRT-0703 on guides read back from the routed
# database.
repair_timing -setup -setup_margin $setup_margin_ns -max_utilization 75 \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal

unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin_ns -max_buffer_percent 5 -max_utilization 75
set_dont_use [get_lib_cells $hold_cells]
report_slack "Repaired, func"

# ============================================================================
# Hold in shift
# ============================================================================

# scan_en switches here, so its nets are repaired too
time_mode shift
report_slack "Repaired in func, shift"
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length $max_wire_um
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin_ns -max_buffer_percent 5 -max_utilization 75
set_dont_use [get_lib_cells $hold_cells]
report_slack "Repaired, shift"

# The shift repair's repeaters speed up paths that func had repaired, and
# with the clock trim they left func hold at -0.009 ns (run eco-2), so
# func hold is repaired once more.
time_mode func
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin_ns -max_buffer_percent 5 -max_utilization 75
set_dont_use [get_lib_cells $hold_cells]
report_slack "Repaired again, func"
time_mode shift

# ============================================================================
# Hold cells downsized
# ============================================================================

# repair_timing takes one cell for every hold fix, the one with the most
# delay for its area (dlygate4sd3_1, 16.3 um2 and about 0.24 ns at fast),
# where many paths lack far less. Each hold cell therefore takes the
# smallest of these cells that keeps the margin on every path through it,
# in both modes and at both corners. On release 1.2's final database this
# took 292 of its 430 hold cells smaller, from 7,022 to 5,309 um2.
set smaller_hold_cells {sg13g2_buf_1 sg13g2_dlygate4sd2_1}

proc hold_margin_kept {name} {
    foreach corner $::flow_corners {
        foreach path_end [find_timing_paths -through [get_pins $name/X] -path_delay min -corner $corner \
            -group_path_count 10 -endpoint_path_count 1] {
            if {[get_property $path_end slack] < $::hold_margin_ns} {
                return 0
            }
        }
    }
    return 1
}

proc master_area {name} {
    set master [[ord::get_db] findMaster $name]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set hold_masters {}
foreach inst [$block getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} {
        dict set hold_masters [$inst getName] [[$inst getMaster] getName]
    }
}
set area_before 0.0
dict for {name master} $hold_masters {
    set area_before [expr {$area_before + [master_area $master]}]
}

# shift first, where most of the APB cells stand
set resized {}
dict for {name master} $hold_masters {
    if {![hold_margin_kept $name]} continue
    foreach smaller $smaller_hold_cells {
        if {[master_area $smaller] >= [master_area $master]} continue
        replace_cell $name $smaller
        if {[hold_margin_kept $name]} {
            dict set resized $name $smaller
            break
        }
        replace_cell $name $master
    }
}
set shift_count [dict size $resized]

time_mode func
dict for {name smaller} $resized {
    if {![hold_margin_kept $name]} {
        replace_cell $name [dict get $hold_masters $name]
        dict unset resized $name
    }
}
set area_after 0.0
foreach inst [$block getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} {
        set area_after [expr {$area_after + [master_area [[$inst getMaster] getName]]}]
    }
}
utl::report [format "%d of %d hold cells downsized (%d in shift, %d undone in func), %.1f to %.1f um2" \
    [dict size $resized] [dict size $hold_masters] $shift_count [expr {$shift_count - [dict size $resized]}] \
    $area_before $area_after]
report_slack "Repaired, func"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/$eco_stage.drv.rpt
rename design_is_routed {}
rename design_has_wires design_is_routed

# ============================================================================
# Legalization and routes to redo
# ============================================================================

# Only new and resized cells may move in legalisation, so that the routes
# of the others stay valid. The antenna repair leaves the cells beside its
# diodes FIRM, which the legaliser does not move: in run hub-1's second
# round a buffer resized among them overlapped its neighbour. Every
# standard cell is therefore made PLACED first.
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

# the wires of every net on a cell that is new, resized or moved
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
set changed_count [dict size $nets]

# the nets that took over a removed hold cell's loads
foreach net [changed_nets] {
    dict set nets [$net getName] $net
}

# As in the global-route stage, congestion left by the incremental route
# is left to detailed routing. In the release run's first attempt (ca5d358)
# this route stopped the stage with GRT-0116, after 534 of 950 hold cells
# had been removed and 5,874 nets were routed again.
#
# The global router counts every wire that stands when the incremental
# route starts as a blockage, and frees a wire's tracks only where it
# destroys the wire itself, on the nets whose pins the repair changed. A
# wire destroyed here before its end stayed a blockage for every net that
# it routed: in release 1.1 about 6,000 such wires were left standing in
# its grid, and 21 nets came out over 1,000 um longer than before, round
# the whole macro area. The nets' remaining wires therefore go after the
# route, and the extended-end nets' before it starts.
grt::set_allow_congestion 1
global_route -end_incremental -allow_congestion
unmark_congested_guides
set destroyed 0
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
utl::report "$changed_cells cells new, resized or moved, $changed_count nets on them, [dict size $extended] with extended wire ends and [expr {[dict size $nets] - $changed_count}] more on a removed hold cell routed again; $destroyed wires left after the global route"
check_placement -verbose
global_connect

# ============================================================================
# Routing
# ============================================================================

# In route-9 this routing stood at 75 violations after round 7, and its
# eighth round then ran on one thread for over 40 minutes without a change,
# so the stage ends with round 7.
set eco_droute_end_iteration 7

set_thread_count $droute_threads
set route_options [list \
    -droute_end_iter $eco_droute_end_iteration \
    -verbose 1]
detailed_route {*}$route_options -output_drc $report_dir/$eco_stage.drc.rpt
write_stage $eco_stage.routes

# ============================================================================
# Antennas and facing via cuts
# ============================================================================

# Diodes go only into free sites, with every routed cell locked, and only
# the nets that take one are routed again. Routing them again can break
# the rule on other nets, so the repair goes round until the check is
# clean. On the release 1.0 database a single round left 21 nets over the
# ratio, a second left one and a third none. In release 1.1 four rounds
# went from 217 nets to 43, 3, 2 and 2, two new nets breaking the rule in
# each of the last rounds, so the repair goes up to eight rounds.
#
# The kit's Magic reading of the GDS closes each via layer by 0.105 um
# after growing it by 5 nm, to join via arrays, and then opens it by
# 0.095 um. Two cuts of different nets at the minimum spacing of 0.22 um
# that face each other over 0.18 um or more thus become one contact, and
# LVS reports a short that the drawn layout does not have (release 1.0:
# net28417 and net29458 on the B and C pins of one nor3). One net of each
# such pair is routed again with its cut blocked.
set cut_layers    {Via1 Via2 Via3 Via4}
set cut_gap       0.22
set cut_overlap   0.18
set antenna_rounds 8
for {set round 1} {$round <= $antenna_rounds} {incr round} {
    check_antennas -report_file $report_dir/$eco_stage.antenna_round$round.rpt
    set violations [antenna_nets $report_dir/$eco_stage.antenna_round$round.rpt]
    set pairs [facing_cuts $cut_layers $cut_gap $cut_overlap]
    utl::report "Round $round: $violations nets over the antenna ratio, [llength $pairs] facing cut pairs of different nets"
    if {$violations == 0 && [llength $pairs] == 0} {
        break
    }

    set cells_before {}
    foreach inst [$block getInsts] {
        dict set cells_before [$inst getName] 1
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }

    # the facing cuts' nets lose their wires before the incremental route
    # starts, so that they stand as no blockage in its grid
    set blocks {}
    set cut_nets {}
    foreach pair $pairs {
        lassign $pair layer net box
        utl::report "Round $round: [$net getName] routed again without its $layer cut at [lmap value $box {ord::dbu_to_microns $value}]"
        lassign $box x1 y1 x2 y2
        lappend blocks [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2]
        dict set cut_nets [$net getName] $net
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }

    global_route -start_incremental
    if {$violations} {
        repair_antennas $antenna_diode -diode_only -iterations 1 -ratio_margin $antenna_ratio_margin
    }
    set nets {}
    foreach inst [$block getInsts] {
        if {[dict exists $cells_before [$inst getName]]} continue
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    set diode_nets [dict size $nets]

    # the diodes' nets, whose pins changed, lose their wires in the global
    # router, which frees their tracks; any wire left goes after it
    global_route -end_incremental -allow_congestion
    unmark_congested_guides
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set nets [dict merge $nets $cut_nets]
    utl::report "Round $round: $diode_nets nets take a diode, [dict size $nets] nets routed again"
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement -verbose
    global_connect

    if {[dict size $nets]} {
        detailed_route {*}$route_options -output_drc $report_dir/$eco_stage.drc.rpt
    }
    foreach obstruction $blocks {
        odb::dbObstruction_destroy $obstruction
    }
}

# The router may leave a cut on its blocked spot, which counts as a
# violation only while the block stands, so the final wires are checked
# again without it.
drt::check_drc -output_file $report_dir/$eco_stage.drc.rpt
check_antennas -report_file $report_dir/$eco_stage.antenna.rpt

set channel [open $report_dir/$eco_stage.cuts.rpt w]
set pairs [facing_cuts $cut_layers $cut_gap $cut_overlap]
foreach pair $pairs {
    lassign $pair layer net box
    puts $channel "$layer [$net getName] [lmap value $box {ord::dbu_to_microns $value}]"
}
puts $channel "[llength $pairs] facing cut pairs of different nets"
close $channel
if {[llength $pairs]} {
    utl::warn FLW 50 "[llength $pairs] facing cut pairs of different nets are left"
}

write_stage $eco_stage
