# ============================================================================
# extraction.tcl
# pescara_fhr extraction corners
# ============================================================================

# The sign-off extracts nominal wires once and scales their capacitance
# alone at the slow and fast corners (C_UNIT 1.12 and 0.88 in its SPEF
# files), keeping nominal resistance. The flow's extractions do the same,
# so that the repair rounds and the own checks time the routes as the
# sign-off does. Scaling resistance by 1.11 as well, as the flow did up to
# run eco-6, read setup 0.21 ns worse at slow on eco-6's repaired routes
# (-0.835 ns against the sign-off's -0.627 ns, run eco-7).
# corner  capacitance factor
set extraction_c_factors {
    slow  1.12
    fast  0.88
}
