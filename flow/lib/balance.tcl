# ============================================================================
# balance.tcl
# Trim the tree builder's balancing chains to measured arrivals
# ============================================================================

# The tree builder balances each branch with a chain of delay buffers from
# its own estimate, which lands the ungated registers up to 1 ns after the
# gated ones. Each chain is shortened here until the sinks behind it arrive
# at the mean of the registers that no chain delays, and macro clock pins
# by the planned offset before that.

proc clock_sink_pin {term} {
    set inst   [$term getInst]
    set master [$inst getMaster]
    set pin    [[$term getMTerm] getName]
    if {[$master isBlock] && $pin eq "A_CLK"} {
        return macro
    }
    if {[$master isSequential] && $pin in {CLK GATE_N} && ![string match sg13g2_*lgcp* [$master getName]]} {
        return register
    }
    return ""
}

# sinks reachable from a net through buffers and clock gates, stopping at
# the head of another balancing chain
proc chain_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set kind [clock_sink_pin $term]
            if {$kind ne ""} {
                lappend sinks [list $kind [$term getInst] [[$term getMTerm] getName]]
                continue
            }
            set inst [$term getInst]
            if {[string match delaybuf_* [$inst getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $sinks
}

proc mean_arrival {sinks kind} {
    set total 0.0
    set count 0
    foreach sink $sinks {
        lassign $sink sink_kind inst pin
        if {$sink_kind ne $kind} continue
        set total [expr {$total + [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]}]
        incr count
    }
    return [expr {$count ? $total / $count : ""}]
}

# chains as lists of delay buffers, from the root side
proc balancing_chains {block} {
    set chains {}
    foreach inst [$block getInsts] {
        if {![string match delaybuf_* [$inst getName]]} continue
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match delaybuf_* [[$driver getInst] getName]]} continue
        set chain [list $inst]
        while 1 {
            set next ""
            foreach term [[[[lindex $chain end] findITerm X] getNet] getITerms] {
                if {[$term isInputSignal] && [string match delaybuf_* [[$term getInst] getName]]} {
                    set next [$term getInst]
                }
            }
            if {$next eq ""} break
            lappend chain $next
        }
        lappend chains $chain
    }
    return $chains
}

# the clock of a domain root, from the branch that a clock net belongs to
proc clock_domain {net} {
    return [dict get $::clock_of_branch [clock_branch $net]]
}

proc balance_clock_tree {macro_offset report} {
    set block [ord::get_db_block]
    set channel [open $report w]

    # The tree builder leaves a chain's buffers in one heap at its root,
    # which legalization spreads over both sides of a macro pair, so that
    # routed hops detour round the macros. Each chain is moved to the cell
    # that it drives and legalized there.
    foreach chain [balancing_chains $block] {
        set load ""
        foreach term [[[[lindex $chain end] findITerm X] getNet] getITerms] {
            if {[$term isInputSignal]} {
                set load [$term getInst]
            }
        }
        if {$load eq ""} continue
        lassign [$load getLocation] x y
        foreach inst $chain {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
    }
    detailed_placement
    estimate_parasitics -placement

    # the registers that no chain delays set the level
    set chains [balancing_chains $block]
    set delayed {}
    foreach chain $chains {
        foreach sink [chain_sinks [[[lindex $chain end] findITerm X] getNet]] {
            dict set delayed [lindex $sink 1] 1
        }
    }
    set totals {}
    set counts {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::scan_cell || [dict exists $delayed $inst]} continue
        set clock [clock_domain [[$inst findITerm CLK] getNet]]
        dict set totals $clock [expr {([dict exists $totals $clock] ? [dict get $totals $clock] : 0.0) \
            + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
        dict incr counts $clock
    }
    set levels {}
    dict for {clock total} $totals {
        dict set levels $clock [expr {$total / [dict get $counts $clock]}]
        puts $channel [format "%-8s level %.3f ns over %d registers behind no chain" \
            $clock [dict get $levels $clock] [dict get $counts $clock]]
    }

    # chains nearer the root go first, since they move the ones below them
    set ordered {}
    foreach chain $chains {
        set head [[lindex $chain 0] getName]/A
        lappend ordered [list [get_property [get_pins $head] arrival_max_rise] $chain]
    }
    foreach item [lsort -real -index 0 $ordered] {
        set chain [lindex $item 1]
        set sinks [chain_sinks [[[lindex $chain end] findITerm X] getNet]]
        regexp {^delaybuf_\d+_(.+)$} [[lindex $chain 0] getName] -> clock
        if {![dict exists $levels $clock]} {
            error "balancing chain [[lindex $chain 0] getName] is on no known clock"
        }
        set level [dict get $levels $clock]
        set kind register
        set mean [mean_arrival $sinks register]
        set target $level
        if {$mean eq ""} {
            set kind macro
            set mean [mean_arrival $sinks macro]
            set target [expr {$level - $macro_offset}]
        }
        if {$mean eq ""} {
            puts $channel [format "chain of %2d at %s: no sinks of its own, kept" [llength $chain] [[lindex $chain 0] getName]]
            continue
        }
        set head [[lindex $chain 0] getName]/A
        set tail [[lindex $chain end] getName]/X
        set step [expr {([get_property [get_pins $tail] arrival_max_rise] - [get_property [get_pins $head] arrival_max_rise]) / [llength $chain]}]
        set remove [expr {min([llength $chain], max(0, int(round(($mean - $target) / $step))))}]
        puts $channel [format "chain of %2d at %-24s %-8s mean %.3f target %.3f step %.3f: %d removed" \
            [llength $chain] [[lindex $chain 0] getName] $kind $mean $target $step $remove]
        if {$remove} {
            remove_buffers {*}[lmap inst [lrange $chain 0 [expr {$remove - 1}]] { $inst getName }]
            estimate_parasitics -placement
        }
    }
    close $channel

}
