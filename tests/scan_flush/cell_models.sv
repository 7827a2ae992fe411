// ============================================================================
// cell_models.sv
// Clock gate and lockup latch models for Verilator
// ============================================================================

// Yosys builds the other kit cells from their Liberty functions. It skips
// the clock gate, whose function is a state table, and writes the latch as
// a plain always block, so both are written here from the kit's Liberty
// statements.

module sg13g2_slgcp_1 (
    output logic GCLK,
    input  logic GATE,
    input  logic CLK,
    input  logic SCE
);

    logic enable_latch;

    always_latch begin
        if (!CLK) begin
            enable_latch = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule

module sg13g2_dllrq_1 (
    output logic Q,
    input  logic D,
    input  logic GATE_N,
    input  logic RESET_B
);

    logic state;

    always_latch begin
        if (!RESET_B) begin
            state = 1'b0;
        end
        else if (!GATE_N) begin
            state = D;
        end
    end

    assign Q = state;

endmodule
