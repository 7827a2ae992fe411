// ============================================================================
// trace.vlt
// Tracing limited to the nets of the netlist
// ============================================================================

`verilator_config

// Net names hold dots from generate blocks, which count as scope levels, so
// the cell models are left out by file rather than by level.
tracing_off -scope "*"
tracing_on -scope "pescara_fhr_tb.dut*"
tracing_off -file "*/cell_library.v"
tracing_off -file "*/tests/idle_ratio/cell_models.sv"
tracing_off -file "*/sg13g2_sram/verilog/*"
