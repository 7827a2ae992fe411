# ============================================================================
# synth.tcl
# Yosys synthesis with a count by unit
# ============================================================================

yosys -import
source $::env(BLOCK_DIR)/setup.tcl
set build_dir  $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

# ============================================================================
# Read
# ============================================================================

set slow_libs [liberty_files slow]
foreach lib $slow_libs {
    read_liberty -lib $lib
}

read_slang --top $design_name --keep-hierarchy {*}$rtl_files
hierarchy -check -top $design_name

# units keep their own module for the count, the wrappers join the top level
foreach module [tee -q -s result.string select -list-mod =*] {
    if {[regexp {^(\w+)\$} $module -> base] && $base in $unit_modules} {
        yosys rename $module $base
        chtype -map $module $base
    }
}
setattr -mod -set keep_hierarchy 1 {*}$unit_modules

# a macro stays even while the logic that reads it is still a stub
setattr -set keep 1 t:RM_IHPSG13_*

# ============================================================================
# Generic synthesis
# ============================================================================

# Register arrays become one register per word before any pass can join
# words, so that the netlist's registers keep the RTL's names.
yosys proc
yosys memory_collect
yosys memory_map

scratchpad -set flatten.separator /
synth -top $design_name -flatten -hieropt

# ============================================================================
# Load-enable clock gates
# ============================================================================

# SCE is tied low here and joined to scan_en with the scan flops, so that
# the gated banks shift like every other register.
clockgate -pos $clock_gate_cell GATE:CLK:GCLK -tie_lo SCE -min_net_size $clock_gate_min_bits {*}$clock_gated_modules

# ============================================================================
# Mapping
# ============================================================================

yosys rename -wire -suffix _reg t:*DFF*

set dont_use {}
foreach cell $dont_use_cells {
    lappend dont_use -dont_use $cell
}

dfflibmap -liberty [lindex $slow_libs 0] {*}$dont_use
opt

set constraint_file $build_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell sg13g2_buf_4"
puts $channel "set_load 0.006"
close $channel

# delay-oriented mapping, with no buffers of its own
abc -script $::env(FLOW_DIR)/lib/abc.script -liberty [lindex $slow_libs 0] {*}$dont_use \
    -constr $constraint_file -D $clock_period_ps

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped

# ============================================================================
# Reports
# ============================================================================

tee -q -o $report_dir/1_synth_stat.txt stat -liberty [lindex $slow_libs 0]

set channel [open $report_dir/1_synth_units.txt w]
puts $channel [format "%-18s %8s %8s %6s %12s" unit cells flops gates area_um2]
set total_cells 0
set total_flops 0
set total_gates 0
set total_area  0.0
foreach module [concat $design_name $unit_modules] {
    set text [tee -q -s result.string stat -liberty [lindex $slow_libs 0] $module]
    set cells 0
    set flops 0
    set gates 0
    set area  0.0
    regexp -line {^\s+(\d+)\s+\S+\s+cells$} $text -> cells
    regexp -line "^\\s+(\\d+)\\s+\\S+\\s+$flop_cell\$" $text -> flops
    regexp -line "^\\s+(\\d+)\\s+\\S+\\s+$clock_gate_cell\$" $text -> gates
    regexp {Chip area for module '[^']*': ([\d.]+)} $text -> area

    # the top level's count leaves out the macros
    set label $module
    if {$module eq $design_name} {
        set label top
        foreach cell $macro_cells {
            if {[regexp -line "^\\s+(\\d+)\\s+-\\s+$cell\$" $text -> count]} {
                set cells [expr {$cells - $count}]
            }
        }
    }
    puts $channel [format "%-18s %8d %8d %6d %12.1f" $label $cells $flops $gates $area]
    incr total_cells $cells
    incr total_flops $flops
    incr total_gates $gates
    set total_area [expr {$total_area + $area}]
}
puts $channel [format "%-18s %8d %8d %6d %12.1f" total $total_cells $total_flops $total_gates $total_area]
close $channel

# ============================================================================
# Netlist
# ============================================================================

setattr -mod -unset keep_hierarchy {*}$unit_modules
flatten
opt_clean -purge
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v.tmp
file rename -force $build_dir/1_synth.v.tmp $build_dir/1_synth.v
