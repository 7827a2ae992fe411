# ============================================================================
# common.tcl
# Kit views and stage databases for OpenROAD
# ============================================================================

source $::env(BLOCK_DIR)/setup.tcl

set build_dir  $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

set_thread_count $thread_count

proc read_liberty_corners {} {
    define_corners {*}$::flow_corners
    foreach corner $::flow_corners {
        foreach file [liberty_files $corner] {
            read_liberty -corner $corner $file
        }
    }
}

proc read_netlist {file} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach lef $::macro_lefs {
        read_lef $lef
    }
    read_liberty_corners
    read_verilog $file
    link_design $::design_name
}

proc read_stage {name} {
    read_liberty_corners
    read_db $::build_dir/$name.odb
}

# the platform's layer resistances and capacitances, as the flow's estimate
proc read_constraints {mode} {
    read_sdc [dict get $::sdc_modes $mode]
    source $::platform_dir/setRC.tcl

    # the placement estimate of signal wires, capacitance scaled from the slow corner
    if {[info exists ::estimate_wire_rc]} {
        lassign $::estimate_wire_rc ohms femtofarads
        set slow_factor [dict get $::rc_corner_factors slow]
        foreach corner $::flow_corners {
            set factor [expr {[dict exists $::rc_corner_factors $corner] ? [dict get $::rc_corner_factors $corner] : 1.0}]
            set_wire_rc -corner $corner -signal -resistance [expr {$ohms * 1e-3}] \
                -capacitance [expr {$femtofarads * $factor / $slow_factor * 1e-3}]
        }
    }

    # the placement estimate of clock wires, scaled from the slow corner
    if {[info exists ::estimate_clock_rc]} {
        lassign $::estimate_clock_rc ohms femtofarads
        set slow_factor [dict get $::rc_corner_factors slow]
        foreach corner $::flow_corners {
            set factor [expr {[dict exists $::rc_corner_factors $corner] ? [dict get $::rc_corner_factors $corner] : 1.0}]
            set scale  [expr {$factor / $slow_factor}]
            set_wire_rc -corner $corner -clock -resistance [expr {$ohms * $scale * 1e-3}] \
                -capacitance [expr {$femtofarads * $scale * 1e-3}]
        }
    }

    # the routing stages' own estimate, capacitance scaled from the slow corner
    if {[info exists ::estimate_layer_rc]} {
        set slow_factor [dict get $::rc_corner_factors slow]
        foreach corner $::flow_corners {
            set scale [expr {[dict get $::rc_corner_factors $corner] / $slow_factor}]
            foreach {layer ohms femtofarads} $::estimate_layer_rc {
                set_layer_rc -corner $corner -layer $layer -resistance [expr {$ohms * 1e-3}] \
                    -capacitance [expr {$femtofarads * $scale * 1e-3}]
            }
            foreach via {Via1 Via2 Via3 Via4} {
                set_layer_rc -corner $corner -via $via -resistance [expr {$::estimate_via_ohms * 1e-3}]
            }
        }
    }
}

# a stage's database appears only once it is complete
proc write_stage {name} {
    write_db $::build_dir/$name.odb.partial
    file rename -force $::build_dir/$name.odb.partial $::build_dir/$name.odb
}
