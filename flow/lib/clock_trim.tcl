# ============================================================================
# clock_trim.tcl
# Clock tree trim on routed parasitics
# ============================================================================

# A latch opens on the falling edge of GATE_N, and the clock-tree check
# takes that edge, half a period after the rising one.
proc sink_arrival {pin clock} {
    if {[string match */GATE_N $pin]} {
        set half [expr {[get_property [get_clocks $clock] period] / 2.0}]
        return [expr {[get_property [get_pins $pin] arrival_max_fall] - $half}]
    }
    return [get_property [get_pins $pin] arrival_max_rise]
}

# tree cells and sinks on the output of a cell
proc clock_children {inst} {
    set cells {}
    set sinks {}
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach term [[$output getNet] getITerms] {
            if {![$term isInputSignal]} continue
            set kind [clock_sink_pin $term]
            if {$kind ne ""} {
                lappend sinks [list $kind [string map {\\/ /} [[$term getInst] getName]/[[$term getMTerm] getName]]]
            } elseif {[regexp {^sg13g2_(buf|inv|slgcp|lgcp|mux2)_} [[[$term getInst] getMaster] getName]]} {
                lappend cells [$term getInst]
            }
        }
    }
    return [list $cells $sinks]
}

# Registers below every tree cell, keyed by cell name, and each register's
# arrival and worst setup slack on its outputs. The skipped cells' branches
# are left out.
proc trim_survey {root clock skip} {
    set below {}
    set children {}
    set order {}
    set stack [list $root]
    while {[llength $stack]} {
        set stack [lassign $stack inst]
        set name [string map {\\/ /} [$inst getName]]
        if {$name in $skip} continue
        lappend order $inst
        lassign [clock_children $inst] cells sinks
        dict set children $name $cells
        dict set below $name [lmap sink $sinks {
            lassign $sink kind pin
            if {$kind ne "register"} continue
            set pin
        }]
        lappend stack {*}$cells
    }
    foreach inst [lreverse $order] {
        set name [string map {\\/ /} [$inst getName]]
        foreach child [dict get $children $name] {
            set child_name [string map {\\/ /} [$child getName]]
            if {[dict exists $below $child_name]} {
                dict lappend below $name {*}[dict get $below $child_name]
            }
        }
    }

    set arrivals {}
    set slacks {}
    foreach pin [dict get $below [string map {\\/ /} [$root getName]]] {
        dict set arrivals $pin [sink_arrival $pin $clock]
        set slack 1e9
        foreach output [get_pins -quiet [regsub {/[^/]*$} $pin {}]/Q*] {
            set value [get_property $output slack_max]
            if {[string is double -strict $value]} {
                set slack [expr {min($slack, $value)}]
            }
        }
        dict set slacks $pin $slack
    }
    return [list $order $children $below $arrivals $slacks]
}

# The delay cells of the clock stage's chain ahead of a tree cell, nearest
# first: cells named delaybuf_* that each drive this chain alone.
proc trim_chain_above {inst} {
    set chain {}
    set net [[$inst findITerm A] getNet]
    while {$net ne "NULL"} {
        set loads [lmap term [$net getITerms] { if {[$term isInputSignal]} { set term } else continue }]
        set driver [$net getFirstOutput]
        if {[llength $loads] != 1 || $driver eq "NULL"} break
        set cell [$driver getInst]
        if {![string match delaybuf_* [$cell getName]]} break
        lappend chain $cell
        set net [[$cell findITerm A] getNet]
    }
    return $chain
}

# The delay cells to take out of the chain ahead of a late tree cell, as
# many as keep its earliest register no earlier than the median and the
# setup slack into its registers above the removed delay and the margin.
proc trim_bypass_plan {inst pins earliest median step margin} {
    set chain [trim_chain_above $inst]
    if {![llength $chain]} {
        return {}
    }
    set count [expr {min([llength $chain], int(floor(($earliest - $median) / $step)))}]
    set slack 1e9
    foreach pin $pins {
        foreach input [get_pins -quiet [regsub {/[^/]*$} $pin {}]/D] {
            set value [get_property $input slack_max]
            if {[string is double -strict $value]} {
                set slack [expr {min($slack, $value)}]
            }
        }
    }
    while {$count > 0 && $slack < $count * $step + $margin} {
        incr count -1
    }
    return [lrange $chain 0 [expr {$count - 1}]]
}

# Drives a tree cell from the input net of the last of the given chain
# cells and deletes them with their output nets. The edit is made in the
# database, as the spare hold cells are removed: the resizer's
# remove_buffers stopped with GRT-0703 once the incremental global route
# had started.
proc trim_bypass_apply {inst cells} {
    set top [[[lindex $cells end] findITerm A] getNet]
    set term [$inst findITerm A]
    $term disconnect
    $term connect $top
    foreach cell $cells {
        set output [[$cell findITerm X] getNet]
        odb::dbInst_destroy $cell
        if {$output ne "NULL"} {
            odb::dbNet_destroy $output
        }
    }
}

# Drives a late tree cell from the net above its own driver, if it stands
# within clock_split_distance of a pin of that net; returns 1 if it moved.
proc trim_move_up {inst channel} {
    set name [string map {\\/ /} [$inst getName]]
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]
        || [string match delaybuf_* [[$driver getInst] getName]]} {
        return 0
    }
    set above [[[$driver getInst] findITerm A] getNet]
    if {$above eq "NULL" || [$above getFirstOutput] eq "NULL"} {
        return 0
    }

    # the kit's fanout limit binds the tree too (run eco-2 left two
    # tree buffers at 9 and 10 loads)
    set loads [llength [lmap term [$above getITerms] { if {[$term isInputSignal]} { set term } else continue }]]
    if {$loads >= $::clock_cluster_size} {
        return 0
    }
    lassign [$inst getLocation] x y
    set nearest ""
    foreach term [$above getITerms] {
        lassign [[$term getInst] getLocation] term_x term_y
        set distance [ord::dbu_to_microns [expr {abs($term_x - $x) + abs($term_y - $y)}]]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    if {$nearest > $::clock_split_distance} {
        puts $channel [format "  %-44s kept: %.0f um from the nearest pin of %s" $name $nearest [$above getName]]
        return 0
    }
    set term [$inst findITerm A]
    $term disconnect
    $term connect $above
    puts $channel [format "  %-44s now driven from %s, %.0f um from its nearest pin" $name [$above getName] $nearest]
    return 1
}

# The register nets are balanced on the placement estimate, which misses
# what the routes do per branch. On release 1.3 the chan branch came
# 0.21 ns earlier in extraction than on the clock stage's estimate and the
# matcher 0.04 ns later, and a capture subtree whose net runs round the
# east macro pair 0.17 ns later, so the registers outside the matcher
# spread over 0.59 ns.
#
# Here the registers are measured on the parasitics at hand. A tree buffer
# whose registers all lie more than the window after the median is driven
# from the net above its own driver, one stage earlier. Then, from the
# root down, the first cell whose registers all lie more than the window
# before the latest register takes a chain of delay cells, as many as fit
# below that register. A register that launches a path with less setup
# slack than the chain plus the margin keeps its clock. The command retime
# is run after each pass.
proc trim_clock_tree {root clock skip window step cell margin macro_span retime report} {
    set channel [open $report w]
    set root_name [string map {\\/ /} [$root getName]]
    for {set pass 0} {$pass < 3} {incr pass} {
        lassign [trim_survey $root $clock $skip] order children below arrivals slacks
        set times  [lsort -real [dict values $arrivals]]
        set median [lindex $times [expr {[llength $times] / 2}]]
        set top    [lindex $times end]
        set bottom [expr {$top - $window}]
        puts $channel [format "%-8s pass %d: %d registers %.3f to %.3f ns, median %.3f ns" \
            $clock $pass [llength $times] [lindex $times 0] $top $median]

        # Late subtrees, in the first pass. A tree cell whose registers all
        # lie more than the window after the median is first brought earlier
        # by the delay cells that the clock stage put ahead of it, as many as
        # keep its earliest register no earlier than the median and the
        # setup slack into its registers above the removed delay and the
        # margin. Only where it stands behind no such chain is it driven
        # from the net above its own driver, and then only if it lies within
        # clock_split_distance of a pin of that net: a longer branch loads a
        # net that other subtrees share. In release 1.4 a subtree 718 um
        # from the domain trunk was moved onto it; routed, the trunk net
        # went from 0.158 to 0.510 pF and 554 to 1,456 ohm, and every gated
        # sink came 0.45 ns later on the extraction, where the estimate of
        # the changed net had put the median 0.10 ns later.
        set changes 0
        set done {}
        if {$pass == 0} {
            set parent {}
            dict for {name cells} $children {
                foreach child $cells {
                    dict set parent [string map {\\/ /} [$child getName]] $name
                }
            }
            # names first, since a bypass deletes cells of the survey
            set names [lmap inst $order { string map {\\/ /} [$inst getName] }]
            set removed {}
            set bypasses {}
            foreach mode {bypass move} {
                # the bypasses are made once all of them are chosen, on a
                # timer that still holds the survey's arrivals
                if {$mode eq "move"} {
                    foreach {inst chain_cells} $bypasses {
                        trim_bypass_apply $inst $chain_cells
                    }
                }
                foreach inst $order name $names {
                    if {$name eq $root_name || [dict exists $done $name] || [dict exists $removed $name]} continue
                    if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]] || [string match delaybuf_* $name]} continue
                    set pins [dict get $below $name]
                    if {![llength $pins]} continue
                    set earliest [tcl::mathfunc::min {*}[lmap pin $pins {dict get $arrivals $pin}]]
                    if {$earliest <= $median + $window} continue
                    if {$mode eq "bypass"} {
                        set chain_cells [trim_bypass_plan $inst $pins $earliest $median $step $margin]
                        foreach chain_cell $chain_cells {
                            dict set removed [string map {\\/ /} [$chain_cell getName]] 1
                        }
                        if {[llength $chain_cells]} {
                            lappend bypasses $inst $chain_cells
                            puts $channel [format "  %-44s registers from %.3f ns, %d of %d delay cells ahead of it removed" \
                                $name $earliest [llength $chain_cells] [llength [trim_chain_above $inst]]]
                        }
                        set moved [llength $chain_cells]
                    } else {
                        set moved [trim_move_up $inst $channel]
                    }
                    if {!$moved} continue
                    incr changes
                    # the cell's subtree and the cells above it are left as they are
                    set stack [list $inst]
                    while {[llength $stack]} {
                        set stack [lassign $stack descendant]
                        set descendant_name [string map {\\/ /} [$descendant getName]]
                        dict set done $descendant_name 1
                        if {[dict exists $children $descendant_name]} {
                            lappend stack {*}[dict get $children $descendant_name]
                        }
                    }
                    set ancestor $name
                    while {[dict exists $parent $ancestor]} {
                        set ancestor [dict get $parent $ancestor]
                        dict set done $ancestor 1
                    }
                }
            }
        }

        # early subtrees delayed, from the root down, after the first pass
        set shifted {}
        foreach inst [expr {$pass > 0 ? $order : {}}] {
            set name [string map {\\/ /} [$inst getName]]
            if {$name eq $root_name} continue
            set pins [dict get $below $name]
            if {![llength $pins]} continue
            set shift [expr {[dict exists $shifted $name] ? [dict get $shifted $name] : 0.0}]
            set times [lmap pin $pins {expr {[dict get $arrivals $pin] + $shift}}]
            set earliest [tcl::mathfunc::min {*}$times]
            set latest   [tcl::mathfunc::max {*}$times]
            set slack    [tcl::mathfunc::min {*}[lmap pin $pins {dict get $slacks $pin}]]
            set count [expr {int(round(($bottom - $earliest) / $step))}]
            while {$count > 0 && ($latest + $count * $step > $top || $slack - $shift < $count * $step + $margin)} {
                incr count -1
            }
            if {$count <= 0} continue
            if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
                insert_chain_after_gate $clock $inst $count $cell
            } else {
                insert_chain $clock [list [get_pins $name/A]] $count $cell
            }
            incr changes $count
            set stack [dict get $children $name]
            while {[llength $stack]} {
                set stack [lassign $stack child]
                set child_name [string map {\\/ /} [$child getName]]
                dict set shifted $child_name [expr {$shift + $count * $step}]
                if {[dict exists $children $child_name]} {
                    lappend stack {*}[dict get $children $child_name]
                }
            }
            puts $channel [format "  %-44s %2d cells, registers %.3f to %.3f ns" $name $count $earliest $latest]
        }
        puts $channel "$clock pass $pass: $changes changes"
        flush $channel
        if {$changes} {
            uplevel #0 $retime
        } elseif {$pass > 0} {
            break
        }
    }

    # macro pins no earlier than the latest sink less the span
    set latest 0.0
    set macros {}
    foreach sink [sinks_below $root] {
        lassign $sink kind pin
        set pin [string map {\\/ /} $pin]
        set arrival [sink_arrival $pin $clock]
        set latest [expr {max($latest, $arrival)}]
        if {$kind eq "macro"} {
            dict set macros $pin $arrival
        }
    }
    set inserted 0
    dict for {pin arrival} $macros {
        set count [expr {int(ceil(($latest - $macro_span - $arrival) / $step))}]
        if {$count <= 0} continue
        insert_chain $clock [list [get_pins $pin]] $count $cell
        incr inserted $count
        puts $channel [format "  %-44s %.3f ns, %d cells" $pin $arrival $count]
    }
    if {$inserted} {
        uplevel #0 $retime
    }
    puts $channel [format "%-8s latest sink %.3f ns, %d cells at macro pins" $clock $latest $inserted]
    close $channel
}
