// ============================================================================
// scan_flush_tb.sv
// Scan shift through every chain of the netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_flush_tb;

    localparam int MAX_CYCLES = 65536;

    logic [7:0] stimulus [MAX_CYCLES];
    logic       clk_scan;
    logic [7:0] scan_in;
    logic [7:0] scan_out;

    // shift mode, every other input held
    pescara_fhr dut (
        .clk_adc       (1'b0),
        .rst_adc_n     (1'b1),
        .adc_i         (12'd0),
        .adc_q         (12'd0),
        .adc_valid     (1'b0),
        .m_axis_tready (1'b0),
        .pclk          (1'b0),
        .presetn       (1'b1),
        .s_apb_paddr   (16'd0),
        .s_apb_psel    (1'b0),
        .s_apb_penable (1'b0),
        .s_apb_pwrite  (1'b0),
        .s_apb_pwdata  (32'd0),
        .s_apb_pstrb   (4'd0),
        .clk_core      (1'b0),
        .rst_core_n    (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .scan_en       (1'b1),
        .test_mode     (1'b1),
        .clk_scan      (clk_scan)
    );

    // scan_in changes after the falling edge, scan_out is taken before the rising edge
    initial begin
        string stimulus_file;
        string response_file;
        int    cycles;
        int    response;

        if (!$value$plusargs("stimulus=%s", stimulus_file)
            || !$value$plusargs("response=%s", response_file)
            || !$value$plusargs("cycles=%d", cycles)
            || cycles < 1 || cycles > MAX_CYCLES) begin
            $fatal(1, "scan_flush_tb needs +stimulus=, +response= and +cycles= up to %0d", MAX_CYCLES);
        end

        $readmemb(stimulus_file, stimulus, 0, cycles - 1);
        response = $fopen(response_file, "w");
        if (response == 0) begin
            $fatal(1, "cannot write %s", response_file);
        end

        clk_scan = 1'b0;
        scan_in  = 8'd0;
        for (int t = 0; t < cycles; t++) begin
            scan_in = stimulus[t];
            #20;
            $fdisplay(response, "%b", scan_out);
            clk_scan = 1'b1;
            #20;
            clk_scan = 1'b0;
        end

        $fclose(response);
        $finish;
    end

endmodule
