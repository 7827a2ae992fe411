# ============================================================================
# extraction.tcl
# Extraction of the detailed routes, one SPEF for each corner
# ============================================================================

source $::env(BLOCK_DIR)/extraction.tcl

# Extracts the routes with the kit's rules and writes prefix.CORNER.spef
# for each corner of extraction_c_factors, with capacitance scaled and
# resistance nominal, and prefix.typ.spef when typical is asked for.
# Extraction rewrites the routes and drops the router's patches, so a
# database is written before it, never after.
proc write_corner_spefs {prefix with_typical} {
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    if {$with_typical} {
        write_spef $prefix.typ.spef
    }
    foreach {corner factor} $::extraction_c_factors {
        adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
        write_spef $prefix.$corner.spef
        adjust_rc -res_factor 1.0 -cc_factor [expr {1.0 / $factor}] -gndc_factor [expr {1.0 / $factor}]
    }
}
