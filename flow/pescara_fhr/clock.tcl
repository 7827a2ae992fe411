# ============================================================================
# clock.tcl
# pescara_fhr clock tree targets and settings
# ============================================================================

# clock      insertion_ns  skew_ns
set clock_targets {
    clk_core   3.0           0.6
    clk_adc    2.7           0.5
    pclk       2.7           0.5
}

# The macro clock pins are taken this much earlier than the flops that
# drive them, which widens the SRAM read margin.
set macro_clock_offset 0.3

# The kit's fanout limit of 8 binds the tree too, so leaves are clustered by
# eight at most, and the root buffers repeat every 100 um.
set clock_buffers          {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4}
set clock_root_buffer      sg13g2_buf_16
set clock_cluster_size     8
set clock_cluster_diameter 50
set clock_buffer_distance  100
