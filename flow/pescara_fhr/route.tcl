# ============================================================================
# route.tcl
# pescara_fhr routing, antenna and fill settings
# ============================================================================

# Metal2 takes most of the pin access, so global routing leaves it the most
# room, which keeps detailed routing short.
set route_layer_adjustment {
    Metal2      0.65
    Metal3      0.50
    Metal4      0.15
    Metal5      0.15
}

set antenna_diode         sg13g2_antennanp
set antenna_iterations    5
set antenna_ratio_margin  30

# decap cells break rule M1.b on this kit, so the rows get plain fill
set fill_cells            {sg13g2_fill_2 sg13g2_fill_1}

set droute_end_iteration  64

# wire resistance and capacitance against nominal at the slow and fast corners
set rc_corner_factors {
    slow        1.11
    fast        0.89
}
