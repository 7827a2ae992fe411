// ============================================================================
// reset_xcheck_tb.sv
// Four-state reset check of the pescara_fhr netlist
// ============================================================================

`timescale 1ns/1ps

module reset_xcheck_tb;

    // ========================================================================
    // Timing
    // ========================================================================

    localparam real CORE_RESET_NS = 125.0;
    localparam real ADC_RESET_NS  = 125.0;
    localparam real APB_RESET_NS  = 100.0;
    localparam int  APB_TIMEOUT   = 64;
    localparam      ID_VALUE      = 32'h46485201;
    localparam      STATUS_VALUE  = 32'h00000001;

    int core_cycles;

    initial begin
        if (!$value$plusargs("cycles=%d", core_cycles)) begin
            core_cycles = 400;
        end
    end

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    reg clk_core  = 1'b0;
    reg clk_adc   = 1'b0;
    reg pclk      = 1'b0;
    reg clk_scan  = 1'b0;
    reg rst_core_n = 1'b0;
    reg rst_adc_n  = 1'b0;
    reg presetn    = 1'b0;

    always begin
        #4.167 clk_core = 1'b1;
        #4.166 clk_core = 1'b0;
    end

    always #15.625 clk_adc = ~clk_adc;
    always #12.5   pclk    = ~pclk;

    // Each reset is held for exactly its minimum and released between the
    // edges of its clock.
    initial #(CORE_RESET_NS) rst_core_n = 1'b1;
    initial #(ADC_RESET_NS)  rst_adc_n  = 1'b1;
    initial #(APB_RESET_NS)  presetn    = 1'b1;

    // ========================================================================
    // Device
    // ========================================================================

    reg  [11:0] adc_i         = 12'd0;
    reg  [11:0] adc_q         = 12'd0;
    reg         adc_valid     = 1'b0;
    reg  [15:0] s_apb_paddr   = 16'd0;
    reg         s_apb_psel    = 1'b0;
    reg         s_apb_penable = 1'b0;
    reg         s_apb_pwrite  = 1'b0;
    reg  [31:0] s_apb_pwdata  = 32'd0;
    reg  [3:0]  s_apb_pstrb   = 4'd0;
    reg  [7:0]  scan_in       = 8'd0;
    reg         scan_en       = 1'b0;
    reg         test_mode     = 1'b0;

    // The sink stays stalled, so that an output flop that only a handshake
    // would load keeps its unknown value and is seen.
    reg         m_axis_tready = 1'b0;

    wire [31:0] m_axis_tdata;
    wire [3:0]  m_axis_tkeep;
    wire        m_axis_tlast;
    wire        m_axis_tvalid;
    wire [31:0] s_apb_prdata;
    wire        s_apb_pready;
    wire        s_apb_pslverr;
    wire [7:0]  scan_out;

    pescara_fhr dut (
        .clk_adc       (clk_adc),
        .rst_adc_n     (rst_adc_n),
        .adc_i         (adc_i),
        .adc_q         (adc_q),
        .adc_valid     (adc_valid),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tkeep  (m_axis_tkeep),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .pclk          (pclk),
        .presetn       (presetn),
        .s_apb_paddr   (s_apb_paddr),
        .s_apb_psel    (s_apb_psel),
        .s_apb_penable (s_apb_penable),
        .s_apb_pwrite  (s_apb_pwrite),
        .s_apb_pwdata  (s_apb_pwdata),
        .s_apb_pstrb   (s_apb_pstrb),
        .s_apb_prdata  (s_apb_prdata),
        .s_apb_pready  (s_apb_pready),
        .s_apb_pslverr (s_apb_pslverr),
        .clk_core      (clk_core),
        .rst_core_n    (rst_core_n),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .clk_scan      (clk_scan)
    );

    // ========================================================================
    // Converter samples
    // ========================================================================

    // One strobe in 16 clk_adc cycles with a counting sample, driven at the
    // falling edge and kept up through the resets.
    reg [3:0] adc_phase = 4'd0;

    always @(negedge clk_adc) begin
        adc_phase <= adc_phase + 4'd1;
        adc_valid <= (adc_phase == 4'd15);
        if (adc_phase == 4'd15) begin
            adc_i <= adc_i + 12'd37;
            adc_q <= adc_q - 12'd91;
        end
    end

    // ========================================================================
    // Output checks
    // ========================================================================

    function automatic bit unknown(input logic [63:0] value);
        unknown = (^value === 1'bx);
    endfunction

    int    core_samples        = 0;
    int    apb_samples         = 0;
    int    tvalid_unknown      = 0;
    int    tlast_unknown       = 0;
    int    tkeep_unknown       = 0;
    int    scan_out_unknown    = 0;
    int    pready_unknown      = 0;
    int    pslverr_unknown     = 0;
    int    tdata_unknown       = 0;
    int    tdata_valid_unknown = 0;
    int    prdata_unknown      = 0;
    int    prdata_read_unknown = 0;
    real   first_unknown_ns    = -1.0;
    string first_unknown       = "";

    task automatic note_unknown(input string name);
        if (first_unknown_ns < 0.0) begin
            first_unknown_ns = $realtime;
            first_unknown    = name;
        end
    endtask

    // Outputs of each domain are sampled at every rising edge of its clock
    // from the release of its reset on.
    always @(posedge clk_core) begin
        if (rst_core_n) begin
            core_samples = core_samples + 1;
            if (unknown(m_axis_tvalid)) begin
                tvalid_unknown = tvalid_unknown + 1;
                note_unknown("m_axis_tvalid");
            end
            if (unknown(m_axis_tlast)) begin
                tlast_unknown = tlast_unknown + 1;
                note_unknown("m_axis_tlast");
            end
            if (unknown(m_axis_tkeep)) begin
                tkeep_unknown = tkeep_unknown + 1;
                note_unknown("m_axis_tkeep");
            end
            if (unknown(scan_out)) begin
                scan_out_unknown = scan_out_unknown + 1;
                note_unknown("scan_out");
            end
            if (unknown(m_axis_tdata)) begin
                tdata_unknown = tdata_unknown + 1;
                if (m_axis_tvalid === 1'b1) begin
                    tdata_valid_unknown = tdata_valid_unknown + 1;
                    note_unknown("m_axis_tdata while m_axis_tvalid");
                end
            end
        end
    end

    always @(posedge pclk) begin
        if (presetn) begin
            apb_samples = apb_samples + 1;
            if (unknown(s_apb_pready)) begin
                pready_unknown = pready_unknown + 1;
                note_unknown("s_apb_pready");
            end
            if (unknown(s_apb_pslverr)) begin
                pslverr_unknown = pslverr_unknown + 1;
                note_unknown("s_apb_pslverr");
            end
            if (unknown(s_apb_prdata)) begin
                prdata_unknown = prdata_unknown + 1;
                if (s_apb_psel && s_apb_penable && !s_apb_pwrite && s_apb_pready === 1'b1) begin
                    prdata_read_unknown = prdata_read_unknown + 1;
                    note_unknown("s_apb_prdata in a completed read");
                end
            end
        end
    end

    // ========================================================================
    // Host reads
    // ========================================================================

    task automatic apb_read(input [15:0] address, output [31:0] data, output error, output bit done);
        int waited;

        s_apb_paddr  = address;
        s_apb_pwrite = 1'b0;
        s_apb_psel   = 1'b1;
        @(posedge pclk);
        #1 s_apb_penable = 1'b1;
        waited = 0;
        done   = 1'b0;
        data   = 32'hx;
        error  = 1'bx;
        while (!done && waited < APB_TIMEOUT) begin
            @(posedge pclk);
            waited = waited + 1;
            if (s_apb_pready === 1'b1) begin
                done  = 1'b1;
                data  = s_apb_prdata;
                error = s_apb_pslverr;
            end
        end
        #1 s_apb_psel = 1'b0;
        s_apb_penable = 1'b0;
    endtask

    reg [31:0] early_data;
    reg        early_error;
    bit        early_done;
    reg [31:0] id_data;
    reg        id_error;
    bit        id_done;
    reg [31:0] status_data;
    reg        status_error;
    bit        status_done;

    // The first read starts in the first pclk cycle after presetn rises,
    // while the core is still in reset. The later reads must return ID and
    // STATUS, so that a netlist that does not run cannot pass.
    initial begin
        @(posedge presetn);
        @(posedge pclk);
        #1;
        apb_read(16'h0000, early_data, early_error, early_done);
        wait (rst_core_n);
        repeat (20) @(posedge pclk);
        #1;
        apb_read(16'h0000, id_data, id_error, id_done);
        @(posedge pclk);
        #1;
        apb_read(16'h0008, status_data, status_error, status_done);
    end

    // ========================================================================
    // State count and summary
    // ========================================================================

    int flops_total        = 0;
    int flops_unknown      = 0;
    int latches_total      = 0;
    int latches_unknown    = 0;
    int gates_total        = 0;
    int gates_unknown      = 0;
    int macros_total       = 0;
    int macros_unknown     = 0;
    int unknown_list;

    `include "reset_xcheck_state.vh"

    int control_unknown;
    bit alive;

    initial begin
        wait (rst_core_n);
        wait (core_samples == core_cycles);
        #1;

        unknown_list = $fopen("unknown_state.txt", "w");
        count_state();
        $fclose(unknown_list);

        control_unknown = tvalid_unknown + tlast_unknown + tkeep_unknown + scan_out_unknown
                        + pready_unknown + pslverr_unknown + tdata_valid_unknown + prdata_read_unknown;
        alive = id_done && id_data === ID_VALUE && id_error === 1'b0
             && status_done && status_data === STATUS_VALUE && status_error === 1'b0;

        $display("reset_xcheck: resets  core %0.1f ns, adc %0.1f ns, apb %0.1f ns", CORE_RESET_NS, ADC_RESET_NS, APB_RESET_NS);
        $display("reset_xcheck: samples core %0d, apb %0d", core_samples, apb_samples);
        $display("reset_xcheck: unknown m_axis_tvalid %0d, m_axis_tlast %0d, m_axis_tkeep %0d, scan_out %0d",
                 tvalid_unknown, tlast_unknown, tkeep_unknown, scan_out_unknown);
        $display("reset_xcheck: unknown s_apb_pready %0d, s_apb_pslverr %0d", pready_unknown, pslverr_unknown);
        $display("reset_xcheck: unknown m_axis_tdata %0d (%0d while valid), s_apb_prdata %0d (%0d in completed reads)",
                 tdata_unknown, tdata_valid_unknown, prdata_unknown, prdata_read_unknown);
        if (first_unknown_ns >= 0.0) begin
            $display("reset_xcheck: first unknown %s at %0.3f ns", first_unknown, first_unknown_ns);
        end
        $display("reset_xcheck: read in first pclk cycle done %0d, data %h, pslverr %b", early_done, early_data, early_error);
        $display("reset_xcheck: read ID done %0d, data %h, pslverr %b", id_done, id_data, id_error);
        $display("reset_xcheck: read STATUS done %0d, data %h, pslverr %b", status_done, status_data, status_error);
        $display("reset_xcheck: state flops %0d of %0d unknown, latches %0d of %0d, clock gates %0d of %0d, macro outputs %0d of %0d",
                 flops_unknown, flops_total, latches_unknown, latches_total, gates_unknown, gates_total,
                 macros_unknown, macros_total);
        $display("reset_xcheck: summary control_unknown=%0d alive=%0d core_samples=%0d apb_samples=%0d flops_unknown=%0d flops_total=%0d",
                 control_unknown, alive, core_samples, apb_samples, flops_unknown, flops_total);
        $finish;
    end

endmodule
