# ============================================================================
# extraction.tcl
# pescara_fhr extraction corners
# ============================================================================

# The sign-off extracts nominal wires once and scales their capacitance
# alone at the slow and fast corners (C_UNIT 1.12 and 0.88 in its SPEF
# files), keeping nominal resistance. The flow's extractions do the same,
# so that the repair rounds and the own checks time the routes as the
# sign-off does. Up to run eco-6 the flow scaled resistance by 1.11 and
# 0.89 as well. On eco-6's repaired routes that read setup at -0.835 ns
# at slow and this scaling -0.823 ns (run eco-7). The rest of the gap to
# the sign-off's -0.627 ns was the cells' Liberty (setup.tcl).
# corner  capacitance factor
set extraction_c_factors {
    slow  1.12
    fast  0.88
}
