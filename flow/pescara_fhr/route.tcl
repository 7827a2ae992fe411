# ============================================================================
# route.tcl
# pescara_fhr routing, antenna and fill settings
# ============================================================================

# The SRAMs block both vertical layers, so every net between the upper and
# lower bands detours round the middle macro pair through the channel or
# the east strip. Metal4 and Metal5 are kept nearly whole for that, and
# Metal2 gives up a fifth to pin access.
set route_layer_adjustment {
    Metal2      0.20
    Metal3      0.05
    Metal4      0.05
    Metal5      0.05
}

set antenna_diode         sg13g2_antennanp
set antenna_iterations    5
set antenna_ratio_margin  30

# decap cells break rule M1.b on this kit, so the rows get plain fill
set fill_cells            {sg13g2_fill_2 sg13g2_fill_1}

# wire resistance and capacitance against nominal at the slow and fast corners
set rc_corner_factors {
    slow        1.11
    fast        0.89
}
