// ============================================================================
// apb_reset_race_tb.sv
// APB request crossing under presetn with route delays
// ============================================================================

`timescale 1ns/1ps

module apb_reset_race_tb;

    // ========================================================================
    // Timing and sweep
    // ========================================================================

    localparam real PCLK_PERIOD   = 25.0;
    localparam real CORE_PERIOD   = 25.0 / 3.0;
    localparam real APB_RESET_NS  = 100.0;
    localparam real CORE_RESET_NS = 125.0;
    localparam int  ROUTE_MAX_PS  = 8300;
    localparam int  SWEEP_NS      = 275;
    localparam int  IDLE_CYCLES   = 6;
    localparam int  APB_TIMEOUT   = 64;
    localparam int  OFFSETS       = 12;
    localparam int  ROUTE_DRAWS   = 2;

    localparam logic [15:0] CTRL   = 16'h0004;
    localparam logic [15:0] SYNC   = 16'h000C;
    localparam logic [15:0] THRESH = 16'h0010;
    localparam logic [15:0] MATCH  = 16'h0014;

    integer seed = 32'h2E5E_7A11;

    function automatic logic [15:0] random_target();
        case ($unsigned($random(seed)) % 4)
            0:       return CTRL;
            1:       return SYNC;
            2:       return THRESH;
            default: return MATCH;
        endcase
    endfunction

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    logic pclk       = 1'b0;
    logic clk_core   = 1'b0;
    logic presetn    = 1'b0;
    logic rst_core_n = 1'b0;
    logic test_mode  = 1'b0;
    real  core_offset = 1.17;

    always #(PCLK_PERIOD / 2.0) pclk = ~pclk;

    // clk_core rises core_offset after every pclk rising edge and twice more
    // between, so the phase stays put over the run. A new offset takes effect
    // through one long core cycle, never a short one.
    initial begin : core_clock
        real    last_rise;
        real    next_rise;
        longint edge_index;
        last_rise  = -1.0e6;
        edge_index = 0;
        forever begin
            next_rise = PCLK_PERIOD / 2.0 + (edge_index / 3) * PCLK_PERIOD
                      + core_offset + (edge_index % 3) * CORE_PERIOD;
            edge_index++;
            if (next_rise > last_rise + CORE_PERIOD - 0.01) begin
                #(next_rise - $realtime);
                clk_core  = 1'b1;
                last_rise = next_rise;
                #(CORE_PERIOD / 2.0);
                clk_core  = 1'b0;
            end
        end
    end

    // ========================================================================
    // Reset synchronizers
    // ========================================================================

    logic core_strobe_rst_n;
    logic core_rst_n;
    logic apb_rst_n;
    logic apb_rst_far_n;
    logic apb_rst_in_core_n;
    logic core_ready;

    reset_sync u_core_rst_sync  (.clk(clk_core), .rst_in_n(rst_core_n),        .test_mode(test_mode), .rst_out_n(core_strobe_rst_n));
    reset_sync u_core_rst_delay (.clk(clk_core), .rst_in_n(core_strobe_rst_n), .test_mode(test_mode), .rst_out_n(core_rst_n));
    reset_sync u_apb_rst_sync   (.clk(pclk),     .rst_in_n(presetn),           .test_mode(test_mode), .rst_out_n(apb_rst_n));

    sync_bit u_apb_rst_to_core (.clk(clk_core), .rst_n(core_rst_n), .d(apb_rst_far_n), .q(apb_rst_in_core_n));
    sync_bit u_core_rst_to_apb (.clk(pclk),     .rst_n(apb_rst_n),  .d(core_rst_n),    .q(core_ready));

    // ========================================================================
    // APB slave
    // ========================================================================

    logic [15:0] paddr         = 16'd0;
    logic        master_psel   = 1'b0;
    logic        penable       = 1'b0;
    logic        pwrite        = 1'b0;
    logic [31:0] pwdata        = 32'd0;
    logic [3:0]  pstrb         = 4'd0;
    logic        async_master  = 1'b0;
    logic        psel;
    logic [31:0] prdata;
    logic        pready;
    logic        pslverr;

    // A master with an asynchronous reset leaves the bus as presetn falls,
    // one with a synchronous reset at the next pclk edge.
    assign psel = master_psel & (presetn | ~async_master);

    logic        req;
    logic [15:0] req_addr;
    logic        req_write;
    logic [31:0] req_wdata;
    logic [3:0]  req_strb;
    logic        ack_far;
    logic [31:0] rsp_rdata_far;
    logic        rsp_err_far;

    apb_slave u_apb_slave (
        .clk        (pclk),
        .rst_n      (apb_rst_n),
        .paddr      (paddr),
        .psel       (psel),
        .penable    (penable & psel),
        .pwrite     (pwrite),
        .pwdata     (pwdata),
        .pstrb      (pstrb),
        .prdata     (prdata),
        .pready     (pready),
        .pslverr    (pslverr),
        .core_ready (core_ready),
        .req        (req),
        .req_addr   (req_addr),
        .req_write  (req_write),
        .req_wdata  (req_wdata),
        .req_strb   (req_strb),
        .ack_async  (ack_far),
        .rsp_rdata  (rsp_rdata_far),
        .rsp_err    (rsp_err_far)
    );

    // ========================================================================
    // Crossing routes
    // ========================================================================

    // Every bit of the crossing gets its own transport delay, so a pulse
    // survives and each bit may arrive anywhere inside the func-mode bound.
    localparam int WDATA_LSB     = 0;
    localparam int ADDR_LSB      = 32;
    localparam int STRB_LSB      = 48;
    localparam int WRITE_BIT     = 52;
    localparam int REQ_BIT       = 53;
    localparam int REQUEST_BITS  = 54;
    localparam int RESPONSE_BITS = 34;

    logic [REQUEST_BITS-1:0]  request_near;
    logic [REQUEST_BITS-1:0]  request_far;
    logic [RESPONSE_BITS-1:0] response_near;
    logic [RESPONSE_BITS-1:0] response_far;
    real                      request_delay  [REQUEST_BITS];
    real                      response_delay [RESPONSE_BITS];
    real                      reset_delay = 0.0;

    logic        ack;
    logic [31:0] rsp_rdata;
    logic        rsp_err;

    assign request_near  = {req, req_write, req_strb, req_addr, req_wdata};
    assign response_near = {ack, rsp_err, rsp_rdata};
    assign {ack_far, rsp_err_far, rsp_rdata_far} = response_far;

    for (genvar i = 0; i < REQUEST_BITS; i++) begin : g_request_route
        always @(request_near[i]) begin
            request_far[i] <= #(request_delay[i]) request_near[i];
        end
    end

    for (genvar i = 0; i < RESPONSE_BITS; i++) begin : g_response_route
        always @(response_near[i]) begin
            response_far[i] <= #(response_delay[i]) response_near[i];
        end
    end

    always @(apb_rst_n) begin
        apb_rst_far_n <= #(reset_delay) apb_rst_n;
    end

    // ========================================================================
    // Host access
    // ========================================================================

    logic        run;
    logic        warm;
    logic [15:0] sync_h;
    logic [15:0] sync_p;
    logic [4:0]  sync_thr;
    logic [15:0] mag_thr;
    logic [3:0]  time_tol;
    logic [3:0]  miss_limit;

    host_access #(.ENTRIES(32)) u_host_access (
        .clk            (clk_core),
        .rst_n          (core_rst_n),
        .apb_clear      (~apb_rst_in_core_n),
        .req_async      (request_far[REQ_BIT]),
        .req_addr       (request_far[ADDR_LSB +: 16]),
        .req_write      (request_far[WRITE_BIT]),
        .req_wdata      (request_far[WDATA_LSB +: 32]),
        .req_strb       (request_far[STRB_LSB +: 4]),
        .ack            (ack),
        .rsp_rdata      (rsp_rdata),
        .rsp_err        (rsp_err),
        .run            (run),
        .warm           (warm),
        .sync_h         (sync_h),
        .sync_p         (sync_p),
        .sync_thr       (sync_thr),
        .mag_thr        (mag_thr),
        .time_tol       (time_tol),
        .miss_limit     (miss_limit),
        .frame_write    (),
        .frame_wdata    (),
        .latency_clear  (),
        .stopped        (1'b1),
        .paused         (1'b0),
        .refill         (1'b0),
        .overflow       (1'b0),
        .frame_number   (16'd0),
        .latency_last   (16'd0),
        .latency_max    (16'd0),
        .accepted_count (16'd0),
        .refused_count  (16'd0),
        .entries_used   (6'd0),
        .packet_count   (16'd0),
        .host_men       (),
        .host_wen       (),
        .host_ren       (),
        .host_addr      (),
        .host_din       (),
        .host_bm        (),
        .dl0_dout       (64'd0),
        .dl1_dout       (64'd0),
        .dl2_dout       (64'd0),
        .coef_dout      (64'd0),
        .fftbuf_dout    (32'd0),
        .hist0_dout     (64'd0),
        .hist1_dout     (64'd0),
        .soft0_dout     (64'd0),
        .soft1_dout     (64'd0),
        .trace_dout     (64'd0),
        .gate_chan      (),
        .gate_capture   (),
        .gate_matcher   (),
        .gate_decoder   (),
        .tbl_req        (),
        .tbl_write      (),
        .tbl_entry      (),
        .tbl_word       (),
        .tbl_wdata      (),
        .tbl_wstrb      (),
        .tbl_rdata      (32'd0),
        .tbl_ack        (1'b1)
    );

    // ========================================================================
    // Register model
    // ========================================================================

    typedef struct packed {
        logic        run;
        logic        warm;
        logic [15:0] sync_h;
        logic [15:0] sync_p;
        logic [4:0]  sync_thr;
        logic [15:0] mag_thr;
        logic [3:0]  time_tol;
        logic [3:0]  miss_limit;
    } settings_t;

    settings_t observed;
    settings_t model;

    assign observed = {run, warm, sync_h, sync_p, sync_thr, mag_thr, time_tol, miss_limit};

    function automatic settings_t apply_write(input settings_t state, input logic [15:0] address,
                                              input logic [31:0] data, input logic [3:0] strobe);
        settings_t next;
        next = state;
        case (address)
            CTRL: begin
                if (strobe[0]) {next.warm, next.run} = data[1:0];
            end
            SYNC: begin
                if (strobe[0]) next.sync_h[7:0]  = data[7:0];
                if (strobe[1]) next.sync_h[15:8] = data[15:8];
                if (strobe[2]) next.sync_p[7:0]  = data[23:16];
                if (strobe[3]) next.sync_p[15:8] = data[31:24];
            end
            THRESH: begin
                if (strobe[0]) next.sync_thr      = data[4:0];
                if (strobe[2]) next.mag_thr[7:0]  = data[23:16];
                if (strobe[3]) next.mag_thr[15:8] = data[31:24];
            end
            MATCH: begin
                if (strobe[0]) {next.miss_limit, next.time_tol} = data[7:0];
            end
            default: begin
            end
        endcase
        return next;
    endfunction

    function automatic logic [31:0] read_value(input settings_t state, input logic [15:0] address);
        case (address)
            CTRL:    return {30'd0, state.warm, state.run};
            SYNC:    return {state.sync_p, state.sync_h};
            THRESH:  return {state.mag_thr, 11'd0, state.sync_thr};
            MATCH:   return {24'd0, state.miss_limit, state.time_tol};
            default: return 32'd0;
        endcase
    endfunction

    function automatic string describe(input settings_t state);
        return $sformatf("RUN %0d WARM %0d SYNC %04h_%04h THRESH %04h_%02h MATCH %0h%0h",
                         state.run, state.warm, state.sync_p, state.sync_h,
                         state.mag_thr, state.sync_thr, state.miss_limit, state.time_tol);
    endfunction

    // ========================================================================
    // Failures
    // ========================================================================

    int    trials       = 0;
    int    failed       = 0;
    logic  trial_failed = 1'b0;
    string label        = "start";

    task automatic fail(input string message);
        $display("apb_reset_race: FAIL %s: %s", label, message);
        trial_failed = 1'b1;
    endtask

    // ========================================================================
    // APB master
    // ========================================================================

    logic [15:0] issued_address = 16'd0;
    logic        issued_write   = 1'b0;
    logic [31:0] issued_data    = 32'd0;
    logic [3:0]  issued_strobe  = 4'd0;

    // The setup phase starts at the next pclk edge. A transfer that sees
    // presetn low at an edge is abandoned.
    task automatic apb_transfer(input  logic [15:0] address,
                                input  logic        write,
                                input  logic [31:0] data,
                                input  logic [3:0]  strobe,
                                output logic        done,
                                output logic        error,
                                output logic [31:0] read_data);
        int   waited;
        logic waiting;
        done      = 1'b0;
        error     = 1'b0;
        read_data = 32'd0;

        @(posedge pclk);
        issued_address = address;
        issued_write   = write;
        issued_data    = write ? data : 32'd0;
        issued_strobe  = write ? strobe : 4'd0;
        paddr       <= address;
        pwrite      <= write;
        pwdata      <= issued_data;
        pstrb       <= issued_strobe;
        master_psel <= 1'b1;
        penable     <= 1'b0;

        @(posedge pclk);
        waiting = presetn;
        waited  = 0;
        if (presetn) begin
            penable <= 1'b1;
        end
        while (waiting) begin
            @(posedge pclk);
            if (!presetn) begin
                waiting = 1'b0;
            end else if (pready === 1'b1) begin
                done      = 1'b1;
                error     = pslverr;
                read_data = prdata;
                waiting   = 1'b0;
            end else begin
                waited++;
                if (waited == APB_TIMEOUT) begin
                    $display("apb_reset_race: FAIL %s: no PREADY for %04h in %0d pclk cycles at %.3f ns",
                             label, address, APB_TIMEOUT, $realtime);
                    $fatal(1, "apb_reset_race: transfer timed out");
                end
            end
        end

        master_psel <= 1'b0;
        penable     <= 1'b0;
    endtask

    // ========================================================================
    // Trials
    // ========================================================================

    // Every request that the core takes must carry the bits of the last
    // transfer issued, whatever the outcome at the registers.
    always @(posedge clk_core) begin
        if (u_host_access.accept === 1'b1) begin
            if (request_far[ADDR_LSB +: 16] !== issued_address
                || request_far[WRITE_BIT] !== issued_write
                || request_far[WDATA_LSB +: 32] !== issued_data
                || request_far[STRB_LSB +: 4] !== issued_strobe) begin
                fail($sformatf("core took address %04h write %0d data %08h strobe %04b at %.3f ns",
                               request_far[ADDR_LSB +: 16], request_far[WRITE_BIT],
                               request_far[WDATA_LSB +: 32], request_far[STRB_LSB +: 4], $realtime));
            end
        end
    end

    task automatic route_exact(input real req_ns, input real addr3_ns, input real other_ns);
        for (int i = 0; i < REQUEST_BITS; i++) begin
            request_delay[i] = other_ns;
        end
        request_delay[REQ_BIT]      = req_ns;
        request_delay[ADDR_LSB + 3] = addr3_ns;
        for (int i = 0; i < RESPONSE_BITS; i++) begin
            response_delay[i] = 0.0;
        end
        reset_delay = 0.0;
    endtask

    task automatic route_random();
        for (int i = 0; i < REQUEST_BITS; i++) begin
            request_delay[i] = ($unsigned($random(seed)) % (ROUTE_MAX_PS + 1)) / 1000.0;
        end
        for (int i = 0; i < RESPONSE_BITS; i++) begin
            response_delay[i] = ($unsigned($random(seed)) % (ROUTE_MAX_PS + 1)) / 1000.0;
        end
        reset_delay = ($unsigned($random(seed)) % (ROUTE_MAX_PS + 1)) / 1000.0;
    endtask

    // A write with no reset, completed and checked against the model
    task automatic normal_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe);
        logic        done;
        logic        error;
        logic [31:0] read_data;
        apb_transfer(address, 1'b1, data, strobe, done, error, read_data);
        if (!done || error) begin
            fail($sformatf("write %04h data %08h ended with done %0d PSLVERR %0d", address, data, done, error));
        end
        model = apply_write(model, address, data, strobe);
    endtask

    task automatic read_back(input logic [15:0] address);
        logic        done;
        logic        error;
        logic [31:0] read_data;
        apb_transfer(address, 1'b0, 32'd0, 4'd0, done, error, read_data);
        if (!done || error) begin
            fail($sformatf("read %04h ended with done %0d PSLVERR %0d", address, done, error));
        end else if (read_data !== read_value(model, address)) begin
            fail($sformatf("read %04h gave %08h, expected %08h", address, read_data, read_value(model, address)));
        end
    endtask

    task automatic check_settings(input string step);
        repeat (2) @(posedge pclk);
        if (observed !== model) begin
            fail($sformatf("%s: %s, expected %s", step, describe(observed), describe(model)));
            model = observed;
        end
    endtask

    // One write with presetn falling fall_ns after its setup edge. The core
    // must perform the issued write or none, and the first transfer after
    // the release must complete normally.
    task automatic reset_trial(input real fall_ns, input logic [15:0] address,
                               input logic [31:0] data, input logic [3:0] strobe);
        settings_t   previous;
        settings_t   written;
        logic        done;
        logic        error;
        logic [31:0] read_data;
        logic [15:0] next_address;
        logic [31:0] next_data;
        string       master;

        if (async_master) begin
            master = "asynchronous";
        end else begin
            master = "synchronous";
        end
        trials++;
        trial_failed = 1'b0;
        label = $sformatf("trial %0d (clk_core offset %.3f ns, presetn %.0f ns after setup, %s master reset, write %04h data %08h strobe %04b, req route %.3f ns, reset route %.3f ns)",
                          trials, core_offset, fall_ns, master, address, data, strobe,
                          request_delay[REQ_BIT], reset_delay);

        repeat (IDLE_CYCLES) @(posedge pclk);
        previous = observed;
        written  = apply_write(previous, address, data, strobe);

        fork
            apb_transfer(address, 1'b1, data, strobe, done, error, read_data);
            begin
                #(PCLK_PERIOD + fall_ns);
                presetn = 1'b0;
                #(APB_RESET_NS);
                presetn = 1'b1;
            end
        join

        if (observed !== previous && observed !== written) begin
            fail($sformatf("core performed neither the write nor none: %s, before %s, write gives %s",
                           describe(observed), describe(previous), describe(written)));
        end else if (done && error) begin
            fail("PSLVERR before presetn");
        end else if (done && observed !== written) begin
            fail($sformatf("write completed but not performed: %s, write gives %s",
                           describe(observed), describe(written)));
        end
        model = observed;

        // first transfer after the release, then read back
        next_address = random_target();
        next_data    = $random(seed);
        normal_write(next_address, next_data, 4'b1111);
        read_back(next_address);
        check_settings("after release");
        if (trial_failed) begin
            failed++;
        end
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    initial begin
        logic [15:0] address;
        logic [31:0] data;
        logic [3:0]  strobe;

        route_exact(0.0, 0.0, 0.0);
        fork
            #(APB_RESET_NS) presetn = 1'b1;
            #(CORE_RESET_NS) rst_core_n = 1'b1;
        join
        wait (core_ready === 1'b1);

        // reset values
        model = apply_write('0, CTRL, 32'h0000_0000, 4'b1111);
        model = apply_write(model, SYNC, 32'hD391_2DD4, 4'b1111);
        model = apply_write(model, THRESH, 32'h0014_000F, 4'b1111);
        model = apply_write(model, MATCH, 32'h0000_0042, 4'b1111);
        label = "core reset";
        check_settings("reset values");

        // Known case: presetn one pclk cycle ahead of req, SYNC taken as CTRL
        // where the held bits were cleared
        label = "RUN set";
        core_offset = 1.17;
        route_exact(2.0, 0.5, 4.0);
        repeat (IDLE_CYCLES) @(posedge pclk);
        normal_write(CTRL, 32'h0000_0001, 4'b1111);
        check_settings("RUN set");
        reset_trial(60.0, SYNC, 32'h1234_5678, 4'b1111);

        // sweep
        for (int k = 0; k < OFFSETS; k++) begin
            core_offset = CORE_PERIOD * (k + 0.5) / OFFSETS;
            for (int fall = 0; fall < SWEEP_NS; fall++) begin
                for (int draw = 0; draw < ROUTE_DRAWS; draw++) begin
                    route_random();
                    async_master = $random(seed);
                    address      = random_target();
                    data         = $random(seed);
                    strobe       = $random(seed);
                    reset_trial(fall, address, data, strobe);
                end
            end
        end

        if (failed != 0 || trial_failed) begin
            $fatal(1, "apb_reset_race: %0d of %0d trials failed", failed, trials);
        end
        $display("apb_reset_race: %0d trials passed", trials);
        $finish(0);
    end

    // ========================================================================
    // Watchdog
    // ========================================================================

    initial begin
        #20ms;
        $fatal(1, "apb_reset_race: watchdog expired");
    end

endmodule
