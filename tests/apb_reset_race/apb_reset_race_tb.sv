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
    localparam int  OFFSETS       = 10;

    localparam logic [15:0] CTRL   = 16'h0004;
    localparam logic [15:0] SYNC   = 16'h000C;
    localparam logic [15:0] THRESH = 16'h0010;
    localparam logic [15:0] MATCH  = 16'h0014;

    localparam int REGISTER_WRITE = 0;
    localparam int WINDOW_WRITE   = 1;
    localparam int TABLE_WRITE    = 2;
    localparam int KINDS          = 3;

    integer seed = 32'h2E5E_7A11;

    function automatic string kind_name(input int kind);
        case (kind)
            REGISTER_WRITE: return "register";
            WINDOW_WRITE:   return "window";
            default:        return "table";
        endcase
    endfunction

    function automatic logic [15:0] random_target();
        case ($unsigned($random(seed)) % 4)
            0:       return CTRL;
            1:       return SYNC;
            2:       return THRESH;
            default: return MATCH;
        endcase
    endfunction

    // Any word and half of u_trace (0x2) to u_soft1 (0xB), paddr[1:0] random
    function automatic logic [15:0] random_window();
        logic [3:0]  region;
        logic [11:0] offset;
        region = 4'h2 + 4'($unsigned($random(seed)) % 10);
        offset = $random(seed);
        if (region == 4'h2) begin
            offset[11:9] = 3'd0;
        end else if (region == 4'h3) begin
            offset[11] = 1'b0;
        end
        return {region, offset};
    endfunction

    // Any word of entries 0 to 31, word 3 included
    function automatic logic [15:0] random_table();
        logic [8:0] offset;
        offset = $random(seed);
        return {7'b0001_000, offset};
    endfunction

    function automatic logic [15:0] random_address(input int kind);
        case (kind)
            REGISTER_WRITE: return random_target();
            WINDOW_WRITE:   return random_window();
            default:        return random_table();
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
    logic [9:0]  host_men;
    logic        host_wen;
    logic [8:0]  host_addr;
    logic [63:0] host_din;
    logic [63:0] host_bm;
    logic        tbl_req;
    logic        tbl_write;
    logic [4:0]  tbl_entry;
    logic [1:0]  tbl_word;
    logic [31:0] tbl_wdata;
    logic [3:0]  tbl_wstrb;
    logic        tbl_ack;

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
        .host_men       (host_men),
        .host_wen       (host_wen),
        .host_ren       (),
        .host_addr      (host_addr),
        .host_din       (host_din),
        .host_bm        (host_bm),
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
        .tbl_req        (tbl_req),
        .tbl_write      (tbl_write),
        .tbl_entry      (tbl_entry),
        .tbl_word       (tbl_word),
        .tbl_wdata      (tbl_wdata),
        .tbl_wstrb      (tbl_wstrb),
        .tbl_rdata      (32'd0),
        .tbl_ack        (tbl_ack)
    );

    // ========================================================================
    // Matcher handshake
    // ========================================================================

    // As in the matcher, the entry is accessed at the first edge that sees
    // tbl_req, and tbl_ack follows two edges later, so an access that presetn
    // drops in the TABLE state still waits there for the acknowledge.
    logic table_finish;
    logic table_start;

    assign table_start = tbl_req & ~table_finish & ~tbl_ack;

    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            table_finish <= 1'b0;
            tbl_ack      <= 1'b0;
        end else begin
            table_finish <= table_start;
            tbl_ack      <= table_finish;
        end
    end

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
    // Port model
    // ========================================================================

    // Data are kept under the mask only, since the macro and the matcher
    // ignore the other bits.
    typedef struct packed {
        logic [9:0]  enable;
        logic        write;
        logic [8:0]  word;
        logic [63:0] data;
        logic [63:0] mask;
    } macro_access_t;

    typedef struct packed {
        logic        write;
        logic [4:0]  entry;
        logic [1:0]  word;
        logic [31:0] data;
        logic [3:0]  strobe;
    } table_access_t;

    function automatic logic [63:0] lane_mask(input logic [7:0] lanes);
        logic [63:0] mask;
        for (int i = 0; i < 8; i++) begin
            mask[8*i +: 8] = {8{lanes[i]}};
        end
        return mask;
    endfunction

    function automatic macro_access_t macro_write(input logic [15:0] address, input logic [31:0] data,
                                                  input logic [3:0] strobe);
        macro_access_t access;
        logic          half;
        access.enable = 10'd0;
        access.write  = 1'b1;
        case (address[15:12])
            4'h4:    access.enable[0] = 1'b1;
            4'h5:    access.enable[1] = 1'b1;
            4'h6:    access.enable[2] = 1'b1;
            4'h7:    access.enable[3] = 1'b1;
            4'h3:    access.enable[4] = 1'b1;
            4'h8:    access.enable[5] = 1'b1;
            4'h9:    access.enable[6] = 1'b1;
            4'hA:    access.enable[7] = 1'b1;
            4'hB:    access.enable[8] = 1'b1;
            default: access.enable[9] = 1'b1;
        endcase

        // u_fftbuf is 32 bits wide, so its words are 4 bytes apart
        if (address[15:12] == 4'h3) begin
            access.word = address[10:2];
            half        = 1'b0;
        end else begin
            access.word = address[11:3];
            half        = address[2];
        end

        access.mask = lane_mask(half ? {strobe, 4'd0} : {4'd0, strobe});
        access.data = {data, data} & access.mask;
        return access;
    endfunction

    function automatic table_access_t table_write(input logic [15:0] address, input logic [31:0] data,
                                                  input logic [3:0] strobe);
        table_access_t access;
        logic [63:0]   mask;
        mask          = lane_mask({4'd0, strobe});
        access.write  = 1'b1;
        access.entry  = address[8:4];
        access.word   = address[3:2];
        access.data   = data & mask[31:0];
        access.strobe = strobe;
        return access;
    endfunction

    function automatic string describe_macro(input macro_access_t access);
        return $sformatf("enable %010b write %0d word %03h data %016h mask %016h",
                         access.enable, access.write, access.word, access.data, access.mask);
    endfunction

    function automatic string describe_table(input table_access_t access);
        return $sformatf("write %0d entry %0d word %0d data %08h strobe %04b",
                         access.write, access.entry, access.word, access.data, access.strobe);
    endfunction

    // ========================================================================
    // Failures
    // ========================================================================

    localparam int CHECK_REGISTER = 0;
    localparam int CHECK_WINDOW   = 1;
    localparam int CHECK_TABLE    = 2;
    localparam int CHECK_HELD     = 3;
    localparam int CHECK_ACCEPT   = 4;
    localparam int CHECK_TRANSFER = 5;
    localparam int CHECKS         = 6;

    function automatic string check_name(input int check);
        case (check)
            CHECK_REGISTER: return "register";
            CHECK_WINDOW:   return "window";
            CHECK_TABLE:    return "table";
            CHECK_HELD:     return "held request";
            CHECK_ACCEPT:   return "accept";
            default:        return "transfer";
        endcase
    endfunction

    int                trials       = 0;
    int                failed       = 0;
    int                trials_of    [KINDS];
    int                failed_of    [KINDS];
    int                failed_by    [CHECKS];
    logic [CHECKS-1:0] trial_checks = '0;
    string             label        = "start";

    task automatic fail(input int check, input string message);
        $display("apb_reset_race: FAIL %s check, %s: %s", check_name(check), label, message);
        trial_checks[check] = 1'b1;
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
    // Core side monitors
    // ========================================================================

    function automatic string describe_request(input logic [REQUEST_BITS-1:0] bits);
        return $sformatf("address %04h write %0d data %08h strobe %04b", bits[ADDR_LSB +: 16],
                         bits[WRITE_BIT], bits[WDATA_LSB +: 32], bits[STRB_LSB +: 4]);
    endfunction

    // Every request that the core takes must carry the bits of the last
    // transfer issued, whatever the outcome at the registers.
    always @(posedge clk_core) begin
        if (u_host_access.accept === 1'b1) begin
            if (request_far[ADDR_LSB +: 16] !== issued_address
                || request_far[WRITE_BIT] !== issued_write
                || request_far[WDATA_LSB +: 32] !== issued_data
                || request_far[STRB_LSB +: 4] !== issued_strobe) begin
                fail(CHECK_ACCEPT, $sformatf("core took %s at %.3f ns", describe_request(request_far), $realtime));
            end
        end
    end

    // The core may take the request at any edge from the one where it sees
    // req until it answers or presetn's clear reaches it, so the held bits
    // must not move at its inputs in that time. Only the first change in a
    // trial is reported.
    logic                    holding;
    logic [REQUEST_BITS-1:0] held_last;

    assign holding = u_host_access.req_seen & ~u_host_access.ack & ~u_host_access.apb_clear;

    always @(request_far[REQ_BIT-1:0]) begin
        if (holding === 1'b1 && !trial_checks[CHECK_HELD]) begin
            fail(CHECK_HELD, $sformatf("held request moved from %s to %s at %.3f ns while the core held req",
                                       describe_request(held_last), describe_request(request_far), $realtime));
        end
        held_last = request_far;
    end

    // Macro strobes and matcher accesses as taken at each core edge. Icarus
    // keeps no queue of structs, so they are stored as plain vectors.
    logic [$bits(macro_access_t)-1:0] macro_log   [$];
    real                              macro_times [$];
    logic [$bits(table_access_t)-1:0] table_log   [$];
    real                              table_times [$];

    always @(posedge clk_core) begin
        if (host_men !== 10'd0) begin
            macro_log.push_back({host_men, host_wen, host_addr, host_din & host_bm, host_bm});
            macro_times.push_back($realtime);
        end
        if (table_start !== 1'b0) begin
            table_log.push_back({tbl_write, tbl_entry, tbl_word,
                                 tbl_wdata & {{8{tbl_wstrb[3]}}, {8{tbl_wstrb[2]}}, {8{tbl_wstrb[1]}}, {8{tbl_wstrb[0]}}},
                                 tbl_wstrb});
            table_times.push_back($realtime);
        end
    end

    function automatic string macro_log_text();
        string text;
        text = $sformatf("%0d strobes", macro_log.size());
        foreach (macro_log[i]) begin
            text = {text, $sformatf(", %s at %.3f ns", describe_macro(macro_log[i]), macro_times[i])};
        end
        return text;
    endfunction

    function automatic string table_log_text();
        string text;
        text = $sformatf("%0d accesses", table_log.size());
        foreach (table_log[i]) begin
            text = {text, $sformatf(", %s at %.3f ns", describe_table(table_log[i]), table_times[i])};
        end
        return text;
    endfunction

    // ========================================================================
    // Trials
    // ========================================================================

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
            fail(CHECK_TRANSFER, $sformatf("write %04h data %08h ended with done %0d PSLVERR %0d",
                                           address, data, done, error));
        end
        model = apply_write(model, address, data, strobe);
    endtask

    task automatic read_back(input logic [15:0] address);
        logic        done;
        logic        error;
        logic [31:0] read_data;
        apb_transfer(address, 1'b0, 32'd0, 4'd0, done, error, read_data);
        if (!done || error) begin
            fail(CHECK_TRANSFER, $sformatf("read %04h ended with done %0d PSLVERR %0d", address, done, error));
        end else if (read_data !== read_value(model, address)) begin
            fail(CHECK_REGISTER, $sformatf("read %04h gave %08h, expected %08h",
                                           address, read_data, read_value(model, address)));
        end
    endtask

    task automatic check_settings(input string step);
        repeat (2) @(posedge pclk);
        if (observed !== model) begin
            fail(CHECK_REGISTER, $sformatf("%s: %s, expected %s", step, describe(observed), describe(model)));
            model = observed;
        end
    endtask

    // The cut write reaches its port once or not at all, and once if PREADY
    // answered it. The write after the release must follow it there. Neither
    // port may see anything else.
    task automatic check_ports(input int          kind,
                               input logic        done,
                               input logic [15:0] address,
                               input logic [31:0] data,
                               input logic [3:0]  strobe,
                               input logic [15:0] next_address,
                               input logic [31:0] next_data,
                               input logic [3:0]  next_strobe);
        macro_access_t macro_cut;
        macro_access_t macro_next;
        table_access_t table_cut;
        table_access_t table_next;
        logic          performed;
        logic          skipped;

        macro_cut  = macro_write(address, data, strobe);
        macro_next = macro_write(next_address, next_data, next_strobe);
        table_cut  = table_write(address, data, strobe);
        table_next = table_write(next_address, next_data, next_strobe);

        // macro port
        performed = 1'b0;
        skipped   = 1'b0;
        if (kind == WINDOW_WRITE && macro_log.size() == 2) begin
            performed = macro_log[0] === macro_cut && macro_log[1] === macro_next;
        end else if (kind == WINDOW_WRITE && macro_log.size() == 1) begin
            skipped = macro_log[0] === macro_next;
        end else if (kind != WINDOW_WRITE) begin
            skipped = macro_log.size() == 0;
        end
        if (!performed && !skipped) begin
            fail(CHECK_WINDOW, $sformatf("macro port saw %s", macro_log_text()));
        end else if (done && !performed && kind == WINDOW_WRITE) begin
            fail(CHECK_WINDOW, $sformatf("write completed but not performed: %s", macro_log_text()));
        end

        // matcher port
        performed = 1'b0;
        skipped   = 1'b0;
        if (kind == TABLE_WRITE && table_log.size() == 2) begin
            performed = table_log[0] === table_cut && table_log[1] === table_next;
        end else if (kind == TABLE_WRITE && table_log.size() == 1) begin
            skipped = table_log[0] === table_next;
        end else if (kind != TABLE_WRITE) begin
            skipped = table_log.size() == 0;
        end
        if (!performed && !skipped) begin
            fail(CHECK_TABLE, $sformatf("matcher port saw %s", table_log_text()));
        end else if (done && !performed && kind == TABLE_WRITE) begin
            fail(CHECK_TABLE, $sformatf("write completed but not performed: %s", table_log_text()));
        end
    endtask

    // One write with presetn falling fall_ns after its setup edge. The core
    // must perform the issued write or none, and the first transfer after
    // the release, a write of the same kind, must complete normally.
    task automatic reset_trial(input real fall_ns, input int kind, input logic [15:0] address,
                               input logic [31:0] data, input logic [3:0] strobe);
        settings_t   previous;
        settings_t   written;
        logic        done;
        logic        error;
        logic [31:0] read_data;
        logic [15:0] next_address;
        logic [31:0] next_data;
        logic [3:0]  next_strobe;
        string       master;

        if (async_master) begin
            master = "asynchronous";
        end else begin
            master = "synchronous";
        end
        trials++;
        trials_of[kind]++;
        trial_checks = '0;
        label = $sformatf("trial %0d (%s write %04h data %08h strobe %04b, clk_core offset %.3f ns, presetn %.0f ns after setup, %s master reset, req route %.3f ns, reset route %.3f ns)",
                          trials, kind_name(kind), address, data, strobe, core_offset, fall_ns, master,
                          request_delay[REQ_BIT], reset_delay);

        repeat (IDLE_CYCLES) @(posedge pclk);
        previous = observed;
        written  = apply_write(previous, address, data, strobe);
        macro_log.delete();
        macro_times.delete();
        table_log.delete();
        table_times.delete();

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
            fail(CHECK_REGISTER, $sformatf("core performed neither the write nor none: %s, before %s, write gives %s",
                                           describe(observed), describe(previous), describe(written)));
        end else if (done && observed !== written) begin
            fail(CHECK_REGISTER, $sformatf("write completed but not performed: %s, write gives %s",
                                           describe(observed), describe(written)));
        end
        if (done && error) begin
            fail(CHECK_TRANSFER, "PSLVERR before presetn");
        end
        model = observed;

        // first transfer after the release
        next_address = random_address(kind);
        next_data    = $random(seed);
        if (kind == REGISTER_WRITE) begin
            next_strobe = 4'b1111;
            normal_write(next_address, next_data, next_strobe);
            read_back(next_address);
        end else begin
            next_strobe = $random(seed);
            normal_write(next_address, next_data, next_strobe);
        end
        check_settings("after release");
        check_ports(kind, done, address, data, strobe, next_address, next_data, next_strobe);

        if (trial_checks != '0) begin
            failed++;
            failed_of[kind]++;
            for (int i = 0; i < CHECKS; i++) begin
                failed_by[i] += trial_checks[i];
            end
        end
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    initial begin
        int          order [KINDS];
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
        if (trial_checks != '0) begin
            $fatal(1, "apb_reset_race: setup failed");
        end
        reset_trial(60.0, REGISTER_WRITE, SYNC, 32'h1234_5678, 4'b1111);

        // sweep, each kind once per point in random order
        for (int k = 0; k < OFFSETS; k++) begin
            core_offset = CORE_PERIOD * (k + 0.5) / OFFSETS;
            for (int fall = 0; fall < SWEEP_NS; fall++) begin
                order[0] = $unsigned($random(seed)) % KINDS;
                order[1] = (order[0] + 1 + $unsigned($random(seed)) % 2) % KINDS;
                order[2] = KINDS - order[0] - order[1];
                for (int draw = 0; draw < KINDS; draw++) begin
                    route_random();
                    async_master = $random(seed);
                    address      = random_address(order[draw]);
                    data         = $random(seed);
                    strobe       = $random(seed);
                    reset_trial(fall, order[draw], address, data, strobe);
                end
            end
        end

        if (failed != 0 || trial_checks != '0) begin
            $display("apb_reset_race: failed trials by write: register %0d of %0d, window %0d of %0d, table %0d of %0d",
                     failed_of[REGISTER_WRITE], trials_of[REGISTER_WRITE], failed_of[WINDOW_WRITE],
                     trials_of[WINDOW_WRITE], failed_of[TABLE_WRITE], trials_of[TABLE_WRITE]);
            $display("apb_reset_race: failed trials by check: register %0d, window %0d, table %0d, held request %0d, accept %0d, transfer %0d",
                     failed_by[CHECK_REGISTER], failed_by[CHECK_WINDOW], failed_by[CHECK_TABLE],
                     failed_by[CHECK_HELD], failed_by[CHECK_ACCEPT], failed_by[CHECK_TRANSFER]);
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
