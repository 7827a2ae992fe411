# ============================================================================
# pescara_fhr.toml
# Sign-off configuration of the block
# ============================================================================

include  = "signoff/pescara_fhr.limits.toml"
design   = "design.json"
patience = 4

# the final stage; -D stage=NAME points the layout checks at another one
[vars]
stage = "8_final"

[files]
synth = "build/pescara_fhr/1_synth.v"
odb   = "build/pescara_fhr/$stage.odb"
gds   = "build/pescara_fhr/$stage.gds"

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
# Structure
# ============================================================================

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "scan lockup latches, one at each change of clock branch in a chain; transparent while the launching clock is low"

[[allow]]
what   = "unread_input"
names  = ["s_apb_paddr[0]", "s_apb_paddr[1]"]
reason = "registers and windows are word-aligned, so the two byte-address bits of PADDR are not decoded"

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_core_n"]
to     = ["u_core_rst_sync.stage1_reg"]
reason = "core reset port, released through its reset_sync"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["presetn"]
to     = ["u_apb_rst_sync.stage1_reg"]
reason = "APB reset port, released through its reset_sync"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_adc_n"]
to     = ["u_adc_rst_sync.stage1_reg"]
reason = "converter reset port, released through its reset_sync"

[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["rst_core_n", "presetn", "rst_adc_n"]
reason = "test_mode bypasses the reset synchronizers, and the tester drives the resets on clk_scan"

[[crossing]]
scheme = "reset"
from   = ["u_adc_rst_sync.stage2_reg", "u_apb_rst_sync.stage2_reg", "u_core_rst_delay.stage2_reg"]
reason = "each domain's synchronized reset enters the other domains through a two-flop synchronizer and acts there as a synchronous clear"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_slave.req_reg", "u_host_access.ack_reg", "u_sample_fifo.overflow_toggle_reg", "u_sample_fifo.rd_gray[*]_reg", "u_sample_fifo.wr_gray[*]_reg"]
reason = "four-phase APB request and acknowledge, the FIFO overflow toggle and the FIFO's Gray pointers, each through a two-flop sync_bit"

[[crossing]]
scheme = "qualified"
from   = ["u_sample_fifo.words[*][*]_reg"]
to     = ["u_frame_ctrl.sample_data[*]_reg"]
reason = "a FIFO word is read only once the synchronized write pointer shows it written, so it stands still while the core takes it"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_slave.req_addr[*]_reg", "u_apb_slave.req_strb[*]_reg", "u_apb_slave.req_wdata[*]_reg", "u_apb_slave.req_write_reg"]
reason = "the held APB request, taken by the core only after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from   = ["u_host_access.rsp_rdata[*]_reg", "u_host_access.rsp_err_reg"]
to     = ["u_apb_slave.prdata[*]_reg", "u_apb_slave.pslverr_reg"]
reason = "the held core response, taken by the APB side only after the synchronized acknowledge rises"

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
name     = "scan_*"
modes    = ["func"]
input_ns = [0.0, 3.333]
driver   = "sg13g2_buf_2"

[[timing.port]]
name     = "rst_*"
modes    = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name     = "presetn"
modes    = ["shift"]
input_ns = [0.0, 16.0]

# ============================================================================
# Decks
# ============================================================================

# The kit's extra rules are left out, as a release leaves them out for a
# block of over 10,000 cells. With them, drc took 3 h 10 min on run route-4.
[decks]
extra_rules = false

# ============================================================================
# Planted faults of the own checks
# ============================================================================

# The idle-ratio check has no entry while it fails on the design itself
# (15.9% against 15% in run route-9), since a fault must turn a pass into
# a failure. Its planted fault, the channelizer's branch gate held open, is
# run by its own self-test.

# chains 0 and 1 trade their scan inputs
[[fault]]
name    = "scan_inputs_swapped"
build   = '''sed -i -e 's/scan_in\[0\]/scan_in[8]/g' -e 's/scan_in\[1\]/scan_in[0]/g' -e 's/scan_in\[8\]/scan_in[1]/g' build/pescara_fhr/8_final.v'''
command = "python3 scripts/scan_flush.py build/pescara_fhr/8_final.v --chains build/pescara_fhr/reports/4_scan.chains.rpt"
says    = "FAIL scan flush"
needs   = ["build/pescara_fhr/8_final.v"]
release = true

# the flop behind m_axis_tvalid loses its reset
[[fault]]
name    = "tvalid_reset_tied_off"
build   = '''python3 -c "import sys, pathlib; sys.path.insert(0, 'scripts'); import reset_xcheck as x; p = pathlib.Path('build/pescara_fhr/8_final.v'); t = p.read_text(); p.write_text(x.plant_fault(t, list(x.instances(t)), 'm_axis_tvalid')[0])"'''
command = "python3 scripts/reset_xcheck.py build/pescara_fhr/8_final.v"
says    = "FAIL reset_xcheck"
needs   = ["build/pescara_fhr/8_final.v"]

# the typical SPEF keeps its first net only
[[fault]]
name    = "typical_spef_cut"
build   = '''sed -i '/^\*D_NET \*2 /,$d' build/pescara_fhr/8_final.typ.spef'''
command = "BLOCK_DIR=flow/pescara_fhr BUILD_DIR=build/pescara_fhr FLOW_DIR=flow STAGE=8_final SPEF=build/pescara_fhr/8_final.%s.spef CORNERS=typ MODE=func openroad -no_splash -exit scripts/clock_tree.tcl"
says    = "SPEF at typ leaves"
needs   = ["build/pescara_fhr/8_final.odb", "build/pescara_fhr/8_final.typ.spef"]

# delay cells added on pclk and clk_adc data pins and on SRAM inputs
[[fault]]
name    = "hold_cells_added"
build   = "BLOCK_DIR=flow/pescara_fhr BUILD_DIR=build/pescara_fhr FLOW_DIR=flow STAGE=8_final CHECK_DB=build/pescara_fhr/8_final.planted.odb openroad -no_splash -exit scripts/hold_area_mutant.tcl && mv build/pescara_fhr/8_final.planted.odb build/pescara_fhr/8_final.odb"
command = "BLOCK_DIR=flow/pescara_fhr BUILD_DIR=build/pescara_fhr FLOW_DIR=flow STAGE=8_final openroad -no_splash -exit scripts/hold_area.tcl"
says    = "pclk hold cells"
needs   = ["build/pescara_fhr/8_final.odb"]

# u_dl1 moved 100 um east of its column
[[fault]]
name    = "macro_moved"
build   = "BLOCK_DIR=flow/pescara_fhr BUILD_DIR=build/pescara_fhr FLOW_DIR=flow STAGE=4_scan MUTANT=macro_moved CHECK_DB=build/pescara_fhr/4_scan.planted.odb openroad -no_splash -exit scripts/floorplan_mutant.tcl && mv build/pescara_fhr/4_scan.planted.odb build/pescara_fhr/4_scan.odb"
command = "BLOCK_DIR=flow/pescara_fhr BUILD_DIR=build/pescara_fhr FLOW_DIR=flow STAGE=4_scan openroad -no_splash -exit scripts/floorplan_check.tcl"
says    = "u_dl1 is not in column"
needs   = ["build/pescara_fhr/4_scan.odb"]

# the first lockup latch taken out of its chain
[[fault]]
name    = "lockup_removed"
build   = "BLOCK_DIR=flow/pescara_fhr BUILD_DIR=build/pescara_fhr FLOW_DIR=flow STAGE=4_scan MUTANT=lockup_removed CHECK_DB=build/pescara_fhr/4_scan.planted.odb openroad -no_splash -exit scripts/floorplan_mutant.tcl && mv build/pescara_fhr/4_scan.planted.odb build/pescara_fhr/4_scan.odb"
command = "BLOCK_DIR=flow/pescara_fhr BUILD_DIR=build/pescara_fhr FLOW_DIR=flow STAGE=4_scan openroad -no_splash -exit scripts/floorplan_check.tcl"
says    = "without a lockup latch"
needs   = ["build/pescara_fhr/4_scan.odb"]

# the func view at slow without the first arc of s_apb_psel
[[fault]]
name    = "view_arc_removed"
build   = '''python3 -c "import sys; sys.path.insert(0, 'scripts'); import view_check; view = 'build/pescara_fhr/views/pescara_fhr.func.slow.lib'; view_check.remove_arc(view, view)"'''
command = "BLOCK_DIR=flow/pescara_fhr FLOW_DIR=flow python3 scripts/view_check.py --modes func --corners slow"
says    = "no arc in the view"
needs   = ["build/pescara_fhr/8_final.odb", "build/pescara_fhr/8_final.slow.spef", "build/pescara_fhr/views/pescara_fhr.func.slow.lib", "build/pescara_fhr/views/pescara_fhr.v"]
