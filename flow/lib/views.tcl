# ============================================================================
# views.tcl
# Constraints and timing model of one mode and corner
# ============================================================================

source $::env(FLOW_DIR)/lib/common.tcl

# One corner is loaded in each session, since with several loaded the fast
# view takes the slow corner's clock-to-output.
set mode   $::env(MODE)
set corner $::env(CORNER)
set flow_corners [list $corner]

read_stage 8_final
read_spef $build_dir/8_final.$corner.spef
set ::clock_tree_built 1
read_sdc [dict get $sdc_modes $mode]

write_sdc -digits 4 $build_dir/8_final.$mode.$corner.sdc
write_timing_model -library_name ${design_name}_${mode}_$corner -cell_name $design_name \
    $build_dir/8_final.$mode.$corner.lib
