# ============================================================================
# idle_power.tcl
# Standard-cell power of one simulated window
# ============================================================================

source $::env(BLOCK_DIR)/setup.tcl

set run         $::env(POWER_RUN)
set vcd_file    $::env(POWER_VCD)
set vcd_scope   $::env(POWER_SCOPE)
set report_dir  $::env(POWER_DIR)

set_thread_count 4

# ============================================================================
# Design at the typical corner
# ============================================================================

define_corners typ
foreach file [liberty_files typ] {
    read_liberty -corner typ $file
}
read_db $::env(POWER_DB)
read_sdc [dict get $sdc_modes func]

if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    read_spef -corner typ $::env(POWER_SPEF)
    set parasitics extracted
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    set parasitics estimated
}

# ============================================================================
# Activity
# ============================================================================

# This read_vcd annotates pins only, while the simulator names the nets. The
# header is written again with a variable for every pin of each net, under
# the net's identifier, and the value changes follow unchanged.
set channel [open $vcd_file r]
fconfigure $channel -translation binary
set scope     {}
set codes     [dict create]
set vectors   {}
set timescale ""
while {[gets $channel line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        {$timescale} {
            set timescale $line
        }
        {$scope} {
            lappend scope [lindex $words 2]
        }
        {$upscope} {
            set scope [lrange $scope 0 end-1]
        }
        {$var} {
            if {[join $scope /] ne $vcd_scope} {
                continue
            }
            if {[lindex $words 2] == 1} {
                dict set codes [lindex $words 4] [lindex $words 3]
            } else {
                lappend vectors $line
            }
        }
        {$enddefinitions} {
            break
        }
    }
}
set body_offset [tell $channel]
close $channel

set pin_vcd $report_dir/$run.pins.vcd
set channel [open $pin_vcd w]
puts $channel $timescale
puts $channel "\$scope module $design_name \$end"

# bus ports keep their vectors, which name the port pins bit by bit
foreach line $vectors {
    puts $channel $line
}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[dict exists $codes $name]} {
        puts $channel "\$var wire 1 [dict get $codes $name] $name \$end"
    }
}

# brackets in an instance name are escaped, or read_vcd takes them as a bit
set nets_without_variable 0
foreach net [get_nets *] {
    set name [get_full_name $net]
    if {![dict exists $codes $name]} {
        incr nets_without_variable
        continue
    }
    set code [dict get $codes $name]
    foreach pin [get_pins -of_objects $net] {
        set full  [get_full_name $pin]
        set slash [string last / $full]
        set instance [string map {[ \\[ ] \\]} [string range $full 0 [expr {$slash - 1}]]]
        puts $channel "\$var wire 1 $code $instance[string range $full $slash end] \$end"
    }
}
puts $channel "\$upscope \$end"
puts $channel "\$enddefinitions \$end"
close $channel
exec tail -c +[expr {$body_offset + 1}] $vcd_file >> $pin_vcd

read_vcd -scope $design_name $pin_vcd
file delete $pin_vcd

report_activity_annotation -report_unannotated > $report_dir/$run.annotation.rpt
set channel [open $report_dir/$run.annotation.rpt]
set text [read $channel]
close $channel
set annotated   0
set unannotated 0
regexp -line {^vcd\s+(\d+)} $text -> annotated
regexp -line {^unannotated\s+(\d+)} $text -> unannotated
if {$annotated + $unannotated == 0} {
    puts "FAIL: no annotation counts in $report_dir/$run.annotation.rpt"
    exit 1
}
set share [expr {100.0 * $annotated / ($annotated + $unannotated)}]

# ============================================================================
# Power
# ============================================================================

report_power > $report_dir/$run.power.rpt
report_power -instances [get_cells -filter "ref_name =~ RM_IHPSG13_*"] > $report_dir/$run.macros.rpt

# design_power lists internal, switching, leakage and total for the design,
# then for the sequential, combinational, clock, macro and pad groups
set groups     [sta::design_power [sta::cmd_scene]]
set total      [lindex $groups 3]
set macro      [lindex $groups 19]
set pad        [lindex $groups 23]
set cell_power [expr {$total - $macro - $pad}]

# ============================================================================
# Registers by clock net
# ============================================================================

# Load-enable gates drive unnamed nets, which are counted under the clock
# that feeds the gate.
set register_power [dict create]
set register_count [dict create]
foreach clock_pin [get_pins */CLK] {
    set cell  [get_cells -of_objects $clock_pin]
    set net   [get_nets -of_objects $clock_pin]
    set group [get_full_name $net]
    set gate  [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction == output"]]
    if {[string match _* $group] && $gate ne "" && [get_property $gate ref_name] eq $clock_gate_cell} {
        set group "[get_full_name [get_nets -of_objects [get_pins [get_full_name $gate]/CLK]]] load-enable"
    }
    dict incr register_count $group
    set power [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]
    dict set register_power $group [expr {([dict exists $register_power $group] ? [dict get $register_power $group] : 0.0) + $power}]
}

set channel [open $report_dir/$run.registers.rpt w]
puts $channel [format "%-28s %10s %12s" clock registers power_mw]
foreach group [lsort [dict keys $register_power]] {
    puts $channel [format "%-28s %10d %12.4f" $group [dict get $register_count $group] \
        [expr {1000.0 * [dict get $register_power $group]}]]
}
close $channel

# ============================================================================
# Result
# ============================================================================

set channel [open $report_dir/$run.result w]
puts $channel [format "run               %s" $run]
puts $channel [format "std_cell_mw       %.4f" [expr {1000.0 * $cell_power}]]
puts $channel [format "macro_mw          %.4f" [expr {1000.0 * $macro}]]
puts $channel [format "annotated_pins    %d" $annotated]
puts $channel [format "unannotated_pins  %d" $unannotated]
puts $channel [format "annotated_pct     %.2f" $share]
puts $channel [format "nets_without_vcd  %d" $nets_without_variable]
puts $channel [format "parasitics        %s" $parasitics]
close $channel

# The pins left are those on the bus ports' nets, which the VCD holds as
# vectors. They take the activity that the timer propagates.
set min_share 99.0
if {$share < $min_share} {
    puts [format "FAIL: %s activity annotates %.2f%% of the pins (%d of %d), below %.0f%%" $run $share $annotated \
        [expr {$annotated + $unannotated}] $min_share]
    exit 1
}
puts [format "%s: standard cells %.4f mW, macros %.4f mW, %.2f%% of pins annotated, parasitics %s" $run \
    [expr {1000.0 * $cell_power}] [expr {1000.0 * $macro}] $share $parasitics]
