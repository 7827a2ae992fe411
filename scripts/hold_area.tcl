# ============================================================================
# hold_area.tcl
# Hold-cell area by clock domain
# ============================================================================

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(BLOCK_DIR)/eco.tcl

set stage    $::env(STAGE)
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/$stage.odb"}]
if {![file readable $database]} {
    puts "FAIL hold_area $stage: no database $database"
    exit 1
}

set flow_corners [lindex $flow_corners 0]
read_liberty_corners
read_db $database
read_constraints func

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc area {inst} {
    set master [$inst getMaster]
    return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

# ============================================================================
# Register domains
# ============================================================================

# one bit for each clock of the functional mode
set domains [lsort [lmap clock [get_clocks *] {get_name $clock}]]
set bit_of  {}
foreach domain $domains {
    dict set bit_of $domain [expr {1 << [dict size $bit_of]}]
}

set insts     {}
set registers {}
foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set id   [$inst getId]
    set bits [expr {[dict exists $registers $id] ? [dict get $registers $id] : 0}]
    foreach clock [get_property $pin clocks] {
        set bits [expr {$bits | [dict get $bit_of [get_name $clock]]}]
    }
    dict set registers $id $bits
    dict set insts $id $inst
}

# ============================================================================
# Reach and fan-in
# ============================================================================

proc signal_terms {inst direction} {
    set terms {}
    foreach term [$inst getITerms] {
        if {[$term getIoType] eq $direction && [$term getSigType] in {SIGNAL CLOCK} && [$term getNet] ne "NULL"} {
            lappend terms $term
        }
    }
    return $terms
}

# drivers and loads of each net, found once, since the nets of an unbuilt
# clock tree reach thousands of pins
set drivers {}
set loads   {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set id [$net getId]
    dict set drivers $id {}
    dict set loads   $id {}
    foreach term [$net getITerms] {
        switch [$term getIoType] {
            OUTPUT  { dict lappend drivers $id [$term getInst] }
            INPUT   { dict lappend loads   $id [$term getInst] }
        }
    }
}

# Each cell takes the domains of the registers and macros that it reaches
# through other cells, walking back from their inputs.
set reach {}
set queue {}
dict for {id bits} $registers {
    foreach term [signal_terms [dict get $insts $id] INPUT] {
        foreach driver [dict get $drivers [[$term getNet] getId]] {
            lappend queue $driver $bits
        }
    }
}
for {set i 0} {$i < [llength $queue]} {incr i 2} {
    lassign [lrange $queue $i $i+1] inst bits
    set id [$inst getId]
    if {[dict exists $registers $id]} {
        continue
    }
    set old [expr {[dict exists $reach $id] ? [dict get $reach $id] : 0}]
    if {($old | $bits) == $old} {
        continue
    }
    dict set reach $id [expr {$old | $bits}]
    foreach term [signal_terms $inst INPUT] {
        foreach driver [dict get $drivers [[$term getNet] getId]] {
            lappend queue $driver [expr {$old | $bits}]
        }
    }
}

# Cells that reach only output ports, and the tree's dummy loads, which
# reach nothing, take the domains of the registers and clock ports that
# feed them.
set fanin {}
set queue {}
dict for {id bits} $registers {
    foreach term [signal_terms [dict get $insts $id] OUTPUT] {
        foreach load [dict get $loads [[$term getNet] getId]] {
            lappend queue $load $bits
        }
    }
}
foreach clock [get_clocks *] {
    foreach source [get_property $clock sources] {
        set net [[$block findBTerm [get_full_name $source]] getNet]
        foreach load [dict get $loads [$net getId]] {
            lappend queue $load [dict get $bit_of [get_name $clock]]
        }
    }
}
for {set i 0} {$i < [llength $queue]} {incr i 2} {
    lassign [lrange $queue $i $i+1] inst bits
    set id [$inst getId]
    if {[dict exists $registers $id]} {
        continue
    }
    set old [expr {[dict exists $fanin $id] ? [dict get $fanin $id] : 0}]
    if {($old | $bits) == $old} {
        continue
    }
    dict set fanin $id [expr {$old | $bits}]
    foreach term [signal_terms $inst OUTPUT] {
        foreach load [dict get $loads [[$term getNet] getId]] {
            lappend queue $load [expr {$old | $bits}]
        }
    }
}

# ============================================================================
# SRAM input cells
# ============================================================================

set buffer_masters {}
proc is_buffer {inst} {
    set name [[$inst getMaster] getName]
    if {![dict exists $::buffer_masters $name]} {
        set cell [lindex [get_lib_cells -quiet $name] 0]
        dict set ::buffer_masters $name [expr {$cell ne "" && [get_property $cell is_buffer]}]
    }
    return [dict get $::buffer_masters $name]
}

# Hold cells come from repair_timing, which names them hold<N>, or are delay
# cells, which synthesis never maps.
proc is_hold {inst} {
    return [expr {[regexp {(^|/)hold\d+$} [$inst getName]] || [regexp {^sg13g2_dlygate4sd\d_1$} [[$inst getMaster] getName]]}]
}

# the buffers and hold cells in front of each SRAM input pin
set sram_cells {}
set sram_pins  0
set held_pins  0
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} {
        continue
    }
    foreach term [signal_terms $inst INPUT] {
        if {![regexp {^A_(ADDR|DIN|BM|MEN|WEN|REN)} [[$term getMTerm] getName]]} {
            continue
        }
        incr sram_pins
        set held  0
        set chain [dict get $drivers [[$term getNet] getId]]
        while {[llength $chain] == 1 && [is_buffer [lindex $chain 0]]} {
            set cell [lindex $chain 0]
            if {[is_hold $cell]} {
                dict set sram_cells [$cell getId] 1
                set held 1
            }
            set chain [dict get $drivers [[[lindex [signal_terms $cell INPUT] 0] getNet] getId]]
        }
        incr held_pins $held
    }
}

# ============================================================================
# Area by domain
# ============================================================================

# groups: one per domain, shared (several domains) and unassigned (none)
foreach group [concat $domains shared unassigned] {
    dict set cells      $group 0
    dict set cell_area  $group 0.0
    dict set hold_count $group 0
    dict set hold_area  $group 0.0
    dict set sram_count $group 0
    dict set sram_area  $group 0.0
}
set physical 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[$master getType] ne "CORE"} {
        incr physical
        continue
    }
    set id   [$inst getId]
    set bits [expr {
        [dict exists $registers $id] ? [dict get $registers $id] :
        [dict exists $reach $id]     ? [dict get $reach $id] :
        [dict exists $fanin $id]     ? [dict get $fanin $id] : 0}]
    set hits {}
    foreach domain $domains {
        if {$bits & [dict get $bit_of $domain]} {
            lappend hits $domain
        }
    }
    set group [expr {[llength $hits] == 1 ? [lindex $hits 0] : [llength $hits] ? "shared" : "unassigned"}]
    set size  [area $inst]
    dict incr cells $group
    dict set cell_area $group [expr {[dict get $cell_area $group] + $size}]
    if {![is_hold $inst]} {
        continue
    }

    # a hold cell counts against every domain that it reaches
    foreach counted [lsort -unique [concat $group $hits]] {
        dict incr hold_count $counted
        dict set hold_area $counted [expr {[dict get $hold_area $counted] + $size}]
        if {[dict exists $sram_cells $id]} {
            dict incr sram_count $counted
            dict set sram_area $counted [expr {[dict get $sram_area $counted] + $size}]
        }
    }
}

if {[info exists ::env(HOLD_SHARE)]} {
    set hold_area_share $::env(HOLD_SHARE)
}
set limit_pct [expr {100.0 * $hold_area_share}]

puts ""
puts "Hold cells of $stage by clock domain of the functional mode"
puts "A cell belongs to the domain of the registers and macros that it reaches, or else of those that feed it."
puts "Hold cells are instances named hold<N> and delay cells sg13g2_dlygate4sd*_1."
puts ""
set row "%-26s %7s %12s %6s %10s %8s %8s"
puts [format $row group cells cell_um2 hold hold_um2 share_% limit_%]

set failures {}
set worst 0.0
set worst_text ""
foreach group [concat $domains shared unassigned] {
    set count [dict get $cells $group]
    set total [dict get $cell_area $group]
    set held  [dict get $hold_area $group]
    if {$group in $domains && $total > 0} {
        set share [expr {100.0 * $held / $total}]
        puts [format "%-26s %7d %12.0f %6d %10.1f %8.2f %8.1f" $group $count $total \
            [dict get $hold_count $group] $held $share $limit_pct]
        puts [format "%-26s %7s %12s %6d %10.1f %8.2f" "  of which SRAM inputs" "" "" \
            [dict get $sram_count $group] [dict get $sram_area $group] [expr {100.0 * [dict get $sram_area $group] / $total}]]
        if {$share > $limit_pct} {
            lappend failures [format "%s hold cells %.1f um2, %.2f%% of %.0f um2, over %.1f%%" $group $held $share $total $limit_pct]
        }
        if {$share >= $worst} {
            set worst $share
            set worst_text [format "%s %.2f%% of %.1f%%" $group $share $limit_pct]
        }
    } else {
        puts [format "%-26s %7d %12.0f %6d %10.1f %8s %8s" $group $count $total [dict get $hold_count $group] $held - -]
    }
}

# block totals, each hold cell once
set block_area 0.0
set block_hold 0.0
set block_holds 0
set sram_area_total 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    set block_area [expr {$block_area + [area $inst]}]
    if {[is_hold $inst]} {
        incr block_holds
        set block_hold [expr {$block_hold + [area $inst]}]
        if {[dict exists $sram_cells [$inst getId]]} {
            set sram_area_total [expr {$sram_area_total + [area $inst]}]
        }
    }
}
puts [format "%-26s %7s %12.0f %6d %10.1f %8.2f %8.1f" block "" $block_area $block_holds $block_hold \
    [expr {100.0 * $block_hold / $block_area}] $limit_pct]
puts ""
puts [format "SRAM inputs: %d of %d pins behind a hold cell, %d cells, %.1f um2, %.2f%% of the cell area" \
    $held_pins $sram_pins [dict size $sram_cells] $sram_area_total [expr {100.0 * $sram_area_total / $block_area}]]
puts "$physical physical-only cells (fill, decap, tap, antenna) are left out"
puts ""

if {[llength $failures]} {
    puts "FAIL hold_area $stage: [join $failures {, }]"
    exit 1
}
puts [format "PASS hold_area %s: every domain within %.1f%%, worst %s, block %.2f%%, SRAM inputs %.1f um2" \
    $stage $limit_pct $worst_text [expr {100.0 * $block_hold / $block_area}] $sram_area_total]
