# ============================================================================
# route.tcl
# pescara_fhr routing, antenna and fill settings
# ============================================================================

# Global-route adjustments. Every net between the upper and lower bands
# detours round the middle macro pairs, so the channels carry most of the
# traffic. On route-6's tree database, 0.65 on Metal2, 0.5 on Metal3 and 0.15
# above had not removed the overflow after 40 extra rounds (30 minutes);
# the values below reached none, for 2.7% more wire than 0.20 and 0.05
# (runs/route-7.rst).
set route_layer_adjustment {
    Metal2      0.35
    Metal3      0.20
    Metal4      0.10
    Metal5      0.10
}

# The macros' pin escapes take tracks that the global router's grid does not
# count. Below u_hist1's south-west pin corner (x 1,411.7, y 646.4 um) the
# global-route stage's repair and incremental routes took Metal3 to 105.7%
# of its free tracks in run route-12, and detailed routing left its 103
# shorts and all of its drc errors there (runs/route-12.rst). The routers
# get less of that window, so that its nets are routed round it from the
# first global route on. Each entry: x0 y0 x1 y1 in um, layer, adjustment.
# On route-12's clock-tree database, 0.5 on Metal3 took that window's
# Metal3 after the global-route stage from 105.7% to 58.7% (226 to 14
# cells over 90%), and its Metal5 from 69.4% to 90.7%; setup after the
# stage's repair read -0.496 ns against -0.481 ns.
#
# Only the horizontal Metal3 is adjusted: a region adjustment on the
# vertical Metal2 or Metal4 raised those layers' resources over the whole
# die (Metal2 from 469,286 to 1,385,338 in the trial) and the routes grew
# 2.5%.
set route_region_adjustment {
    {1370 560 1510 646} Metal3 0.50
}

set antenna_diode         sg13g2_antennanp
set antenna_iterations    5
set antenna_ratio_margin  30

# decap cells break rule M1.b on this kit, so the rows get plain fill
set fill_cells            {sg13g2_fill_2 sg13g2_fill_1}

# Estimate on the global routes, per micron of global route at the slow
# corner, fitted to the sign-off's extraction of run route-6 (runs/setup_paths.rst).
# The platform's values give long nets about two thirds of their extracted
# capacitance and the clock nets five times their resistance.
# layer     ohm/um   fF/um
set estimate_layer_rc {
    Metal2    0.44     0.070
    Metal3    0.44     0.280
    Metal4    0.44     0.200
    Metal5    0.44     0.290
}
set estimate_via_ohms 20
