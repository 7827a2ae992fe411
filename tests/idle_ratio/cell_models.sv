// ============================================================================
// cell_models.sv
// Clock gate and lockup latch models for the netlist
// ============================================================================

// Yosys writes no model for the clock gate, whose Liberty function is a
// statetable. Both cells follow the kit's Liberty descriptions.

module sg13g2_slgcp_1 (
    output logic GCLK,
    input  logic GATE,
    input  logic SCE,
    input  logic CLK
);

    logic enable;

    always_latch begin
        if (!CLK) begin
            enable = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable;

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
        end else if (!GATE_N) begin
            state = D;
        end
    end

    assign Q = state;

endmodule
