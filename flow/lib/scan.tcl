# ============================================================================
# scan.tcl
# Scan chains stitched by location within each clock branch
# ============================================================================

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(BLOCK_DIR)/scan.tcl
source $::env(FLOW_DIR)/lib/clock_branch.tcl

read_stage 3_place
read_constraints func

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use [get_lib_cells $dont_use_cells]

set block [ord::get_db_block]
set db    [ord::get_db]

# ============================================================================
# Clock branch of each flop
# ============================================================================

set flops_by_branch [dict create]
foreach branch $scan_branch_order {
    dict set flops_by_branch $branch {}
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_cell} continue
    set branch [clock_branch [[$inst findITerm CLK] getNet]]
    dict lappend flops_by_branch $branch $inst
}
dict for {branch flops} $flops_by_branch {
    utl::report "Scan branch $branch: [llength $flops] flops"
}

# ============================================================================
# Chain order
# ============================================================================

# Each branch is cut into as many strips across x as there are chains, and
# each strip is walked in bands up the core, alternating direction.
proc location_order {flops} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set band [expr {int($y / ($::scan_band_height * 1000))}]
        set key  [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $key $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

set segments [dict create]
dict for {branch flops} $flops_by_branch {
    set by_x {}
    foreach inst $flops {
        lappend by_x [list [lindex [$inst getLocation] 0] $inst]
    }
    set by_x  [lmap item [lsort -integer -index 0 $by_x] { lindex $item 1 }]
    set count [llength $by_x]
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set first [expr {$chain * $count / $scan_chains}]
        set last  [expr {($chain + 1) * $count / $scan_chains - 1}]
        set strip [location_order [lrange $by_x $first $last]]
        dict set segments $chain $branch $strip
    }
}

# A synchronizer's second stage is moved to follow its first, so that no
# chain ends on a first stage and its output reaches only the second stage.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    foreach branch $scan_branch_order {
        set strip [dict get $segments $chain $branch]
        set moved {}
        foreach inst $strip {
            set name [$inst getName]
            if {![string match */stage1_reg $name]} continue
            set partner [$block findInst [string map {stage1_reg stage2_reg} $name]]
            if {$partner eq "NULL"} {
                error "synchronizer $name has no second stage"
            }
            if {$partner ni $strip} {
                for {set other 0} {$other < $scan_chains} {incr other} {
                    set list [dict get $segments $other $branch]
                    set index [lsearch -exact $list $partner]
                    if {$index >= 0} {
                        dict set segments $other $branch [lreplace $list $index $index]
                    }
                }
                lappend strip $partner
            }
        }
        dict set segments $chain $branch $strip
    }
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    foreach branch $scan_branch_order {
        set strip [dict get $segments $chain $branch]
        set names [lmap inst $strip { $inst getName }]
        set ordered {}
        foreach inst $strip name $names {
            if {[string match */stage2_reg $name] && [string map {stage2_reg stage1_reg} $name] in $names} continue
            lappend ordered $inst
            if {[string match */stage1_reg $name]} {
                lappend ordered [$block findInst [string map {stage1_reg stage2_reg} $name]]
            }
        }
        dict set segments $chain $branch $ordered
    }
}

# ============================================================================
# Stitching
# ============================================================================

set latch_master [$db findMaster $scan_lockup_cell]
set tie_master   [$db findMaster [lindex $tie_high 0]]
set report       [open $report_dir/4_scan.chains.rpt w]

proc output_net {inst term} {
    set iterm [$inst findITerm $term]
    set net   [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block scan_[string map {/ _ [ _ ] _} [$inst getName]]_$term]
        $iterm connect $net
    }
    return $net
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    # the chain starts behind the port's input buffer, whose load is the
    # gate to scan_out until the chain takes its place
    set input_net [$block findNet "scan_in\[$chain\]"]
    set sinks [$input_net getITerms]
    if {[llength $sinks] == 1 && [string match sg13g2_buf_* [[[[lindex $sinks 0] getInst] getMaster] getName]]} {
        set input_net [[[[lindex $sinks 0] getInst] findITerm X] getNet]
        set sinks [$input_net getITerms]
        set sinks [lmap term $sinks { expr {[$term isInputSignal] ? $term : [continue]} }]
    }
    if {[llength $sinks] != 1} {
        error "scan_in\[$chain\] should reach one gate, it reaches [llength $sinks]"
    }
    set output_gate [lindex $sinks 0]
    $output_gate disconnect

    set previous $input_net
    set previous_branch ""
    set previous_flop ""
    set flops 0
    set lockups 0
    set first ""
    foreach branch $scan_branch_order {
        set strip [dict get $segments $chain $branch]
        if {![llength $strip]} continue

        # lockup latch on the launching branch's clock, open while it is low
        if {$previous_branch ne ""} {
            set name   scan_lockup_${chain}_$lockups
            set latch  [odb::dbInst_create $block $latch_master $name]
            set tie    [odb::dbInst_create $block $tie_master ${name}_tie]
            set high   [odb::dbNet_create $block ${name}_reset_b]
            set output [odb::dbNet_create $block ${name}_q]
            [$tie findITerm [lindex $tie_high 1]] connect $high
            [$latch findITerm RESET_B] connect $high
            [$latch findITerm GATE_N] connect [[$previous_flop findITerm CLK] getNet]
            [$latch findITerm D] connect $previous
            [$latch findITerm Q] connect $output
            lassign [$previous_flop getLocation] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            $tie setLocation $x $y
            $tie setPlacementStatus PLACED
            set previous $output
            incr lockups
        }

        foreach inst $strip {
            set data [$inst findITerm SCD]
            $data disconnect
            $data connect $previous
            set previous [output_net $inst Q]
            if {$first eq ""} {
                set first [$inst getName]
            }
            set previous_flop $inst
            incr flops
        }
        set previous_branch $branch
    }
    $output_gate connect $previous
    puts $report "chain $chain flops $flops lockups $lockups first $first last [$previous_flop getName]"
    utl::report "Scan chain $chain: $flops flops, $lockups lockup latches"
}
close $report

# ============================================================================
# Repair and legalization
# ============================================================================

unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
check_placement -verbose
global_connect

write_stage 4_scan
