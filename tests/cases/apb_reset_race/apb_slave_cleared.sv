// ============================================================================
// apb_slave_cleared.sv
// APB slave whose held request clears on presetn
// ============================================================================

module apb_slave (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [15:0] paddr,
    input  logic        psel,
    input  logic        penable,
    input  logic        pwrite,
    input  logic [31:0] pwdata,
    input  logic [3:0]  pstrb,
    output logic [31:0] prdata,
    output logic        pready,
    output logic        pslverr,
    input  logic        core_ready,
    output logic        req,
    output logic [15:0] req_addr,
    output logic        req_write,
    output logic [31:0] req_wdata,
    output logic [3:0]  req_strb,
    input  logic        ack_async,
    input  logic [31:0] rsp_rdata,
    input  logic        rsp_err
);

    typedef enum logic [1:0] {
        IDLE    = 2'd0,
        REQUEST = 2'd1,
        RELEASE = 2'd2,
        ACK_LOW = 2'd3
    } state_t;

    state_t     state;
    logic [1:0] settle;
    logic       psel_in;
    logic       penable_in;
    logic       ack;
    logic       access;
    logic       capture;
    logic       answer;
    logic       answer_err;

    // ========================================================================
    // Bus input registers
    // ========================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            psel_in    <= 1'b0;
            penable_in <= 1'b0;
        end else begin
            psel_in    <= psel;
            penable_in <= penable;
        end
    end

    // The address and data flops double as the held request. They load while
    // the slave is idle and the bus is selected, and hold from the access
    // phase until the next transfer, so the core reads them stable.
    assign capture = (state == IDLE) & psel_in;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req_addr  <= 16'd0;
            req_write <= 1'b0;
            req_wdata <= 32'd0;
            req_strb  <= 4'd0;
        end else if (capture) begin
            req_addr  <= paddr;
            req_write <= pwrite;
            req_wdata <= pwdata;
            req_strb  <= pstrb;
        end
    end

    sync_bit u_ack_sync (.clk(clk), .rst_n(rst_n), .d(ack_async), .q(ack));

    // The acknowledge and core_ready synchronizers read 0 until they have
    // sampled their inputs twice after this reset.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settle <= 2'b00;
        end else begin
            settle <= {settle[0], 1'b1};
        end
    end

    // ========================================================================
    // Handshake
    // ========================================================================

    // access phase as registered, one cycle after the bus
    assign access = (state == IDLE) & psel_in & penable_in;

    always_comb begin
        answer     = 1'b0;
        answer_err = 1'b0;
        case (state)
            IDLE: begin
                answer     = access & ~core_ready;
                answer_err = 1'b1;
            end
            REQUEST: begin
                answer     = ack | ~core_ready;
                answer_err = rsp_err | ~core_ready;
            end
            default: begin
                answer     = 1'b0;
                answer_err = 1'b0;
            end
        endcase
    end

    // The slave leaves reset waiting for the acknowledge to fall, since the
    // core may still hold it for a request that this reset abandoned, and
    // for core_ready to be valid.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= ACK_LOW;
            req   <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (access & core_ready) begin
                        state <= REQUEST;
                        req   <= 1'b1;
                    end else if (access) begin
                        state <= RELEASE;
                    end
                end
                REQUEST: begin
                    if (answer) begin
                        state <= RELEASE;
                        req   <= 1'b0;
                    end
                end
                RELEASE: begin
                    if (!penable_in && !ack) begin
                        state <= IDLE;
                    end else if (!penable_in) begin
                        state <= ACK_LOW;
                    end
                end
                ACK_LOW: begin
                    if (settle[1] & ~ack) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= ACK_LOW;
                end
            endcase
        end
    end

    // ========================================================================
    // Response
    // ========================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pready  <= 1'b0;
            pslverr <= 1'b0;
        end else begin
            pready  <= answer;
            pslverr <= answer & answer_err;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prdata <= 32'd0;
        end else if (answer) begin
            prdata <= answer_err ? 32'd0 : rsp_rdata;
        end
    end

endmodule
