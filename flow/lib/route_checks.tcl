# ============================================================================
# route_checks.tcl
# Antenna and facing-cut rounds after an incremental detailed route
# ============================================================================

# The repair rounds of route_eco.tcl hold the same procedures, written
# there before this file existed; their stage scripts take this file once
# those stages are next changed, since any change to them builds both
# rounds again.

# number of nets in a check_antennas report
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
    set block   [ord::get_db_block]
    set gap     [ord::microns_to_dbu $gap]
    set overlap [ord::microns_to_dbu $overlap]
    set bin     2000
    set cuts    {}
    set decoder [odb::dbWireDecoder]
    foreach net [$block getNets] {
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

# The kit's Magic reading of the GDS closes each via layer by 0.105 um
# after growing it by 5 nm, and then opens it by 0.095 um, so two cuts of
# different nets at the minimum spacing of 0.22 um that face each other
# over 0.18 um or more become one contact in LVS. Diodes go only into free
# sites with every routed cell locked, and only the nets that take one, or
# that lose a facing cut, are routed again; the rounds go on until both
# checks are clean or the rounds run out. The final wires are checked once
# more without the cut blockages.
set cut_layers  {Via1 Via2 Via3 Via4}
set cut_gap     0.22
set cut_overlap 0.18

proc antenna_and_cut_rounds {stage rounds route_options} {
    set block      [ord::get_db_block]
    set report_dir $::report_dir
    for {set round 1} {$round <= $rounds} {incr round} {
        check_antennas -report_file $report_dir/$stage.antenna_round$round.rpt
        set violations [antenna_nets $report_dir/$stage.antenna_round$round.rpt]
        set pairs [facing_cuts $::cut_layers $::cut_gap $::cut_overlap]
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

        # the facing cuts' nets lose their wires before the incremental
        # route starts, so that they stand as no blockage in its grid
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
            repair_antennas $::antenna_diode -diode_only -iterations 1 -ratio_margin $::antenna_ratio_margin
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
            detailed_route {*}$route_options -output_drc $report_dir/$stage.drc.rpt
        }
        foreach obstruction $blocks {
            odb::dbObstruction_destroy $obstruction
        }
    }

    drt::check_drc -output_file $report_dir/$stage.drc.rpt
    check_antennas -report_file $report_dir/$stage.antenna.rpt

    set channel [open $report_dir/$stage.cuts.rpt w]
    set pairs [facing_cuts $::cut_layers $::cut_gap $::cut_overlap]
    foreach pair $pairs {
        lassign $pair layer net box
        puts $channel "$layer [$net getName] [lmap value $box {ord::dbu_to_microns $value}]"
    }
    puts $channel "[llength $pairs] facing cut pairs of different nets"
    close $channel
    if {[llength $pairs]} {
        utl::warn FLW 50 "[llength $pairs] facing cut pairs of different nets are left"
    }
}
