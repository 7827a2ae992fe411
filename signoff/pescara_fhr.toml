# ============================================================================
# pescara_fhr.toml
# Sign-off configuration of the block
# ============================================================================

include  = "signoff/pescara_fhr.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/pescara_fhr/1_synth.v"
odb   = "build/pescara_fhr/8_final.odb"
gds   = "build/pescara_fhr/8_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after synthesis; the RTL holds the ports only"

# ============================================================================
# Ports beyond the specification's budgets
# ============================================================================

# clocks, resets and test_mode: driven as the data ports are
[[timing.port]]
name   = "clk_*"
driver = "sg13g2_buf_2"

[[timing.port]]
name   = "pclk"
driver = "sg13g2_buf_2"

[[timing.port]]
name   = "rst_*"
driver = "sg13g2_buf_2"

[[timing.port]]
name   = "presetn"
driver = "sg13g2_buf_2"

[[timing.port]]
name   = "test_mode"
driver = "sg13g2_buf_2"

# in scan shift every functional port is timed against clk_scan at 40%
[[timing.port]]
name      = "adc_*"
modes     = ["shift"]
input_ns  = [0.0, 16.0]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name      = "m_axis_*"
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name      = "s_apb_*"
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver    = "sg13g2_buf_2"
load_ff   = 20

# scan ports in the functional mode, and the resets in scan shift
[[timing.port]]
name   = "scan_*"
modes  = ["func"]
driver = "sg13g2_buf_2"

[[timing.port]]
name     = "rst_*"
modes    = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name     = "presetn"
modes    = ["shift"]
input_ns = [0.0, 16.0]
