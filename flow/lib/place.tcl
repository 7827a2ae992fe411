# ============================================================================
# place.tcl
# Global placement, design repair and detailed placement
# ============================================================================

source $::env(FLOW_DIR)/lib/common.tcl

read_stage 2_floorplan
read_constraints func

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use [get_lib_cells $dont_use_cells]

# ============================================================================
# Global placement
# ============================================================================

# Timing-driven, without the placer's routability mode. That mode reads
# about 30% of its tiles over capacity on this design in every iteration
# (weighted congestion 1.16 to 1.29), where the global router finds no
# overflow, so it inflates cells and reverts to snapshots until its
# iteration limit, and where it stops is chance: on release 1.4's netlist
# it ran 18 iterations and left setup at -0.949 ns on 1,621 endpoints after
# the placement repair, -0.675 ns (TNS -247 ns) after the clock stage; on
# the netlist before e4544d0, whose only change is 53 APB flops without
# reset, 12 iterations, -0.526 ns and +0.003 ns. Without it, release 1.4's
# netlist read -0.261 ns on 33 endpoints and -0.032 ns after the clock
# stage, and the clock stage's global routes 7,779,614 um without
# overflow, against 8,100,194 um (runs/place-4.rst).
global_placement -density $place_density -timing_driven

# The partial blockages along the macros' pin edges shape global placement
# alone. Detailed placement takes every blockage as hard and emptied them in
# a first try, piling their cells into the row beyond at up to 100%.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
    }
}

# one tie cell beside each constant pin, now that the pins have their places,
# shared out among neighbouring pins at the end of the stage
repair_tie_fanout -separation 5 [join $tie_low /]
repair_tie_fanout -separation 5 [join $tie_high /]

# ============================================================================
# SRAM input drivers
# ============================================================================

# Every SRAM input that logic drives gets a buffer of its own in the first
# row beyond the pin edge, so that no long wire reaches the pin. Most drivers
# stand 20 to 900 um away, and the placement estimate reads the slew at the
# pin about a third lower than the extracted layout does. The short nets are
# kept from the later repairs, so that a hold cell goes ahead of the buffer
# and never drives the pin itself.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# one driver for the pins of a net on one macro that lie within sram_reach
# um along its edge (a mask bit reaches eight pins, some data bits two pins
# at opposite ends of the word)
set sram_reach 40.0

set sram_loads [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach term [$inst getITerms] {
        set pin [$term getMTerm]
        if {[$pin getSigType] ne "SIGNAL" || [$pin getIoType] ne "INPUT"} continue
        if {[string match *CLK* [$pin getName]]} continue
        set net [$term getNet]
        if {$net eq "NULL"} continue
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] in [list [lindex $tie_low 0] [lindex $tie_high 0]]} continue
        # x + y runs along any one edge
        lassign [$term getAvgXY] - x y
        dict lappend sram_loads [list $net $inst] [list [expr {$x + $y}] $term]
    }
}

set sram_groups {}
dict for {key pins} $sram_loads {
    set start ""
    foreach pin [lsort -integer -index 0 $pins] {
        lassign $pin position term
        if {$start eq "" || $position - $start > $sram_reach * $dbu} {
            if {$start ne ""} {
                lappend sram_groups $key $terms
            }
            set start $position
            set terms {}
        }
        lappend terms $term
    }
    lappend sram_groups $key $terms
}

set sram_drivers 0
foreach {key terms} $sram_groups {
    lassign $key old_net macro
    set master  [expr {[llength $terms] > 2 ? "sg13g2_buf_4" : "sg13g2_buf_2"}]
    set buffer  [odb::dbInst_create $block [[ord::get_db] findMaster $master] sram_driver_$sram_drivers]
    set new_net [odb::dbNet_create $block sram_input_$sram_drivers]
    if {$buffer eq "NULL" || $new_net eq "NULL"} {
        utl::error FLW 11 "no driver could be made for [$old_net getName] at [$macro getName]"
    }

    set x 0
    set y 0
    foreach term $terms {
        lassign [$term getAvgXY] - term_x term_y
        set x [expr {$x + $term_x / [llength $terms]}]
        set y [expr {$y + $term_y / [llength $terms]}]
        $term disconnect
        $term connect $new_net
    }
    [$buffer findITerm A] connect $old_net
    [$buffer findITerm X] connect $new_net

    # out from the edge that holds the pins, across the halo into the first row
    set box    [$macro getBBox]
    set offset [expr {round(($macro_halo + 1.0) * $dbu)}]
    set width  [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
    set edges [list \
        [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $offset - $height}] \
        [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $offset}] \
        [expr {$x - [$box xMin]}] [expr {[$box xMin] - $offset - $width}] $y \
        [expr {[$box xMax] - $x}] [expr {[$box xMax] + $offset}] $y]
    set nearest [lindex [lsort -real -index 0 [lmap {distance place_x place_y} $edges { list $distance $place_x $place_y }]] 0]
    $buffer setLocation [expr {round([lindex $nearest 1])}] [expr {round([lindex $nearest 2])}]
    $buffer setPlacementStatus PLACED
    $new_net setDoNotTouch 1
    incr sram_drivers
}
utl::report "SRAM inputs: $sram_drivers drivers at the pin edges"

# ============================================================================
# Repair
# ============================================================================

# scan_en and test_mode are constant in this mode, which would keep repair
# off their nets, but they switch in shift and scan_en reaches every flop
unset_case_analysis [get_ports {scan_en test_mode}]

estimate_parasitics -placement
buffer_ports
# slew aimed at a third of the library's 2.5 ns, so that long wires get buffers
repair_design -slew_margin 68 -cap_margin 10

# ============================================================================
# Detailed placement
# ============================================================================

# The always-on fence is set only now: with it in place from the floorplan,
# the timing-driven placer's buffering of the core reset net stopped with
# RSZ-2008 (wire step options empty).
source $::env(BLOCK_DIR)/regions.tcl

detailed_placement

# ============================================================================
# Timing repair
# ============================================================================

# The matcher's one-cycle report path is set by the specification, so its
# broadcast and compare are sized and buffered here rather than pipelined.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1 -max_utilization 75

# ============================================================================
# SRAM input slew
# ============================================================================

# the SRAM pins at the placement estimate, which reads low against the
# routed and extracted slew (0.583 against 0.840 ns in run route-6)
estimate_parasitics -placement
set worst_slew 0.0
set worst_pin  ""
foreach pin [get_pins -of_objects [get_cells -hierarchical */u_macro] -filter "direction==input"] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst_slew && ![string match *CLK* [get_property $pin name]]} {
        set worst_slew $slew
        set worst_pin  [get_full_name $pin]
    }
}
utl::report [format "SRAM inputs: worst slew %.3f ns at %s" $worst_slew $worst_pin]

# ============================================================================
# Shared tie cells
# ============================================================================

# Each tie cell is shared by up to tie_loads pins within one square of
# tie_reach um. repair_tie_fanout gave every pin its own, more than 4,000
# cells in all, most of them for the RESET_B pins of flops without a reset.
# The timer holds a constant net to no fanout or capacitance limit.
set tie_reach 60.0
set tie_loads 16

foreach tie [list $tie_low $tie_high] {
    lassign $tie tie_cell tie_pin
    set squares [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $tie_cell} continue
        set net [[$inst findITerm $tie_pin] getNet]
        if {$net eq "NULL"} continue
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            lassign [$term getAvgXY] - x y
            set square [list [expr {int($x / ($tie_reach * $dbu))}] [expr {int($y / ($tie_reach * $dbu))}]]
            dict lappend squares $square [list $x $y $term $inst]
        }
    }

    set kept    [dict create]
    set removed [dict create]
    dict for {square pins} $squares {
        set pins [lsort -integer -index 0 [lsort -integer -index 1 $pins]]
        for {set first 0} {$first < [llength $pins]} {incr first $tie_loads} {
            set group [lrange $pins $first [expr {$first + $tie_loads - 1}]]
            set owner [lindex $group 0 3]
            set net   [[$owner findITerm $tie_pin] getNet]
            dict set kept $owner 1
            set x 0
            set y 0
            foreach pin $group {
                lassign $pin pin_x pin_y term inst
                set x [expr {$x + $pin_x / [llength $group]}]
                set y [expr {$y + $pin_y / [llength $group]}]
                if {$inst ne $owner} {
                    dict set removed $inst 1
                    $term disconnect
                    $term connect $net
                }
            }
            $owner setLocation [expr {round($x)}] [expr {round($y)}]
            $owner setPlacementStatus PLACED
        }
    }

    # a tie cell goes once no pin is left on its net
    set destroyed 0
    foreach inst [dict keys $removed] {
        if {[dict exists $kept $inst]} continue
        set net [[$inst findITerm $tie_pin] getNet]
        if {[llength [lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]]} continue
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr destroyed
    }
    utl::report "Tie cells $tie_cell: [dict size $kept] shared, $destroyed removed"
}

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_stage 3_place
