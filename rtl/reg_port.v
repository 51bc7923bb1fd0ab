// ======================================================================
//  reg_port.v    four-phase register port, sc_clk to clk
// ======================================================================

// Each domain's reset is also sampled as data by the other domain.
/* verilator lint_off SYNCASYNCNET */
module reg_port (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        sc_clk,
    input  wire        sc_rst_n,
/* verilator lint_on SYNCASYNCNET */

    input  wire        sc_req,
    input  wire        sc_write,
    input  wire [7:0]  sc_addr,
    input  wire [31:0] sc_wdata,
    output wire        sc_ack,
    output wire [31:0] sc_rdata,

    output wire        access,
    output wire        access_write,
    output wire [7:0]  access_addr,
    output wire [31:0] access_wdata,
    input  wire [31:0] access_rdata
);

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] WAIT = 2'd1;
    localparam [1:0] HOLD = 2'd2;

    // ------------------------------------------------------------------
    //  Crossings
    // ------------------------------------------------------------------

    reg         request;
    reg         ack_clk;
    reg  [31:0] rdata_hold;
    wire        core_ready;
    wire        ack_seen;
    wire        sc_ready;
    wire        request_seen;

    // Each side treats the other side's reset as a synchronous clear, so a
    // reset of one domain never cuts the other side in the middle of a cycle.
    sync_2ff #(.RESET_VALUE(1'b0)) u_core_ready_sync (
        .clk   (sc_clk),
        .rst_n (sc_rst_n),
        .d     (rst_n),
        .q     (core_ready)
    );

    sync_2ff #(.RESET_VALUE(1'b0)) u_ack_sync (
        .clk   (sc_clk),
        .rst_n (sc_rst_n),
        .d     (ack_clk),
        .q     (ack_seen)
    );

    sync_2ff #(.RESET_VALUE(1'b0)) u_sc_ready_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (sc_rst_n),
        .q     (sc_ready)
    );

    sync_2ff #(.RESET_VALUE(1'b0)) u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request),
        .q     (request_seen)
    );

    // ------------------------------------------------------------------
    //  sc_clk side
    // ------------------------------------------------------------------

    reg  [1:0]  sc_state;
    reg         ack_q;
    reg  [31:0] rdata_q;
    reg         hold_write;
    reg  [7:0]  hold_addr;
    reg  [31:0] hold_wdata;

    wire issue   = (sc_state == IDLE) & sc_req & ~ack_seen & core_ready;
    wire capture = (sc_state == WAIT) & ack_seen;

    always @(posedge sc_clk or negedge sc_rst_n) begin
        if (!sc_rst_n) begin
            sc_state <= IDLE;
            request  <= 1'b0;
            ack_q    <= 1'b0;
            rdata_q  <= 32'd0;
        end else if (!core_ready) begin
            // An acknowledged request is not served again after the reset
            sc_state <= ((sc_state == HOLD) & sc_req) ? HOLD : IDLE;
            request  <= 1'b0;
            ack_q    <= 1'b0;
        end else begin
            case (sc_state)
                IDLE: begin
                    if (issue) begin
                        request  <= 1'b1;
                        sc_state <= WAIT;
                    end
                end
                WAIT: begin
                    if (capture) begin
                        request  <= 1'b0;
                        ack_q    <= 1'b1;
                        rdata_q  <= rdata_hold;
                        sc_state <= HOLD;
                    end
                end
                default: begin
                    if (!sc_req) begin
                        ack_q    <= 1'b0;
                        sc_state <= IDLE;
                    end
                end
            endcase
        end
    end

    // Request copy for the clk side
    // These flops have no reset on purpose: an sc_rst_n arriving while the
    // clk side samples them must leave the held write intact.
    always @(posedge sc_clk) begin
        if (issue) begin
            hold_write <= sc_write;
            hold_addr  <= sc_addr;
            hold_wdata <= sc_wdata;
        end
    end

    assign sc_ack   = ack_q;
    assign sc_rdata = rdata_q;

    // ------------------------------------------------------------------
    //  clk side
    // ------------------------------------------------------------------

    wire start = request_seen & ~ack_clk & sc_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack_clk <= 1'b0;
        end else if (!sc_ready) begin
            ack_clk <= 1'b0;
        end else if (start) begin
            ack_clk <= 1'b1;
        end else if (!request_seen) begin
            ack_clk <= 1'b0;
        end
    end

    // Read data held for the sc_clk side
    // No reset, so an rst_n during the acknowledge never changes it under
    // the sc_clk capture.
    always @(posedge clk) begin
        if (start) begin
            rdata_hold <= access_rdata;
        end
    end

    assign access       = start;
    assign access_write = hold_write;
    assign access_addr  = hold_addr;
    assign access_wdata = hold_wdata;

endmodule
