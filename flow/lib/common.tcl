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

# the platform's layer resistances and capacitances, as the flow's estimate;
# the SDC's flow-only exceptions apply in the flow's sessions
proc read_constraints {mode} {
    set ::flow_exceptions 1
    read_sdc [dict get $::sdc_modes $mode]
    source $::platform_dir/setRC.tcl
}

# a stage's database appears only once it is complete
proc write_stage {name} {
    write_db $::build_dir/$name.odb.partial
    file rename -force $::build_dir/$name.odb.partial $::build_dir/$name.odb
}
