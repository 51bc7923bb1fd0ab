// ======================================================================
//  reg_file.v    configuration, status and counters on clk
// ======================================================================

module reg_file (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        access,
    input  wire        access_write,
    input  wire [7:0]  access_addr,
    input  wire [31:0] access_wdata,
    output reg  [31:0] access_rdata,

    output reg  [7:0]  cfg_pad_window,
    output reg  [9:0]  cfg_time_window,
    output reg  [2:0]  cfg_pass_count,
    output reg  [5:0]  cfg_min_length,

    input  wire [1:0]  phase,
    input  wire        slice_active,

    input  wire        hit_stored,
    input  wire        hit_dropped,
    input  wire        over_slot,
    input  wire        link_kept,
    input  wire        seed_accepted,
    input  wire        slice_done,

    output reg         bin_read_request,
    output reg  [7:0]  bin_read_addr,
    input  wire        bin_read_grant,
    input  wire [15:0] bin_read_data
);

    localparam [7:0] ADDR_ID          = 8'h00;
    localparam [7:0] ADDR_PAD_WINDOW  = 8'h01;
    localparam [7:0] ADDR_TIME_WINDOW = 8'h02;
    localparam [7:0] ADDR_PASS_COUNT  = 8'h03;
    localparam [7:0] ADDR_MIN_LENGTH  = 8'h04;
    localparam [7:0] ADDR_STATUS      = 8'h05;
    localparam [7:0] ADDR_BIN_ADDR    = 8'h06;
    localparam [7:0] ADDR_BIN_DATA    = 8'h07;
    localparam [7:0] ADDR_HIT_COUNT   = 8'h08;
    localparam [7:0] ADDR_DROP_COUNT  = 8'h09;
    localparam [7:0] ADDR_OVER_COUNT  = 8'h0A;
    localparam [7:0] ADDR_LINK_COUNT  = 8'h0B;
    localparam [7:0] ADDR_SEED_COUNT  = 8'h0C;
    localparam [7:0] ADDR_SLICE_COUNT = 8'h0D;

    localparam [31:0] ID_VALUE = 32'h5EED0100;

    // ------------------------------------------------------------------
    //  Configuration writes
    // ------------------------------------------------------------------

    wire write = access & access_write;

    reg [2:0] pass_clamped;
    reg [5:0] length_clamped;

    always @* begin
        if (access_wdata == 32'd0) begin
            pass_clamped = 3'd1;
        end else if (access_wdata > 32'd4) begin
            pass_clamped = 3'd4;
        end else begin
            pass_clamped = access_wdata[2:0];
        end
    end

    always @* begin
        if (access_wdata < 32'd4) begin
            length_clamped = 6'd4;
        end else if (access_wdata > 32'd32) begin
            length_clamped = 6'd32;
        end else begin
            length_clamped = access_wdata[5:0];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_pad_window  <= 8'd8;
            cfg_time_window <= 10'd16;
            cfg_pass_count  <= 3'd4;
            cfg_min_length  <= 6'd4;
        end else begin
            if (write & (access_addr == ADDR_PAD_WINDOW)) begin
                cfg_pad_window <= access_wdata[7:0];
            end
            if (write & (access_addr == ADDR_TIME_WINDOW)) begin
                cfg_time_window <= access_wdata[9:0];
            end
            if (write & (access_addr == ADDR_PASS_COUNT)) begin
                cfg_pass_count <= pass_clamped;
            end
            if (write & (access_addr == ADDR_MIN_LENGTH)) begin
                cfg_min_length <= length_clamped;
            end
        end
    end

    // ------------------------------------------------------------------
    //  Bin index read
    // ------------------------------------------------------------------

    // The read goes out when the phase owner leaves the bin index idle, and
    // its data arrive two cycles after the grant.
    reg        bin_data_valid;
    reg [15:0] bin_data;
    reg [1:0]  bin_in_flight;

    wire bin_addr_write = write & (access_addr == ADDR_BIN_ADDR);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bin_read_addr    <= 8'd0;
            bin_read_request <= 1'b0;
            bin_in_flight    <= 2'b00;
            bin_data_valid   <= 1'b0;
            bin_data         <= 16'd0;
        end else if (bin_addr_write) begin
            bin_read_addr    <= access_wdata[7:0];
            bin_read_request <= 1'b1;
            bin_in_flight    <= 2'b00;
            bin_data_valid   <= 1'b0;
        end else begin
            if (bin_read_grant) begin
                bin_read_request <= 1'b0;
            end
            bin_in_flight <= {bin_in_flight[0], bin_read_grant};
            if (bin_in_flight[1]) begin
                bin_data       <= bin_read_data;
                bin_data_valid <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------
    //  Counters
    // ------------------------------------------------------------------

    // Event pulses are registered first to keep unit logic off the adders.
    // Each counter is split into halves, and the upper half counts on a flag
    // that marks the lower half full, so no carry crosses all 32 bits.
    reg [5:0] events;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            events <= 6'd0;
        end else begin
            events <= {slice_done, seed_accepted, link_kept, over_slot, hit_dropped, hit_stored};
        end
    end

    genvar index;
    generate
        for (index = 0; index < 6; index = index + 1) begin : g_counter
            reg [15:0] low;
            reg [15:0] high;
            reg        low_full;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    low      <= 16'd0;
                    high     <= 16'd0;
                    low_full <= 1'b0;
                end else if (events[index]) begin
                    low      <= low + 16'd1;
                    low_full <= (low == 16'hFFFE);
                    if (low_full) begin
                        high <= high + 16'd1;
                    end
                end
            end
        end
    endgenerate

    wire [31:0] hit_count   = {g_counter[0].high, g_counter[0].low};
    wire [31:0] drop_count  = {g_counter[1].high, g_counter[1].low};
    wire [31:0] over_count  = {g_counter[2].high, g_counter[2].low};
    wire [31:0] link_count  = {g_counter[3].high, g_counter[3].low};
    wire [31:0] seed_count  = {g_counter[4].high, g_counter[4].low};
    wire [31:0] slice_count = {g_counter[5].high, g_counter[5].low};

    // ------------------------------------------------------------------
    //  Read mux
    // ------------------------------------------------------------------

    wire [31:0] status = {27'd0, bin_data_valid, slice_active, 1'b0, phase};

    always @* begin
        case (access_addr)
            ADDR_ID:          access_rdata = ID_VALUE;
            ADDR_PAD_WINDOW:  access_rdata = {24'd0, cfg_pad_window};
            ADDR_TIME_WINDOW: access_rdata = {22'd0, cfg_time_window};
            ADDR_PASS_COUNT:  access_rdata = {29'd0, cfg_pass_count};
            ADDR_MIN_LENGTH:  access_rdata = {26'd0, cfg_min_length};
            ADDR_STATUS:      access_rdata = status;
            ADDR_BIN_ADDR:    access_rdata = {24'd0, bin_read_addr};
            ADDR_BIN_DATA:    access_rdata = {16'd0, bin_data};
            ADDR_HIT_COUNT:   access_rdata = hit_count;
            ADDR_DROP_COUNT:  access_rdata = drop_count;
            ADDR_OVER_COUNT:  access_rdata = over_count;
            ADDR_LINK_COUNT:  access_rdata = link_count;
            ADDR_SEED_COUNT:  access_rdata = seed_count;
            ADDR_SLICE_COUNT: access_rdata = slice_count;
            default:          access_rdata = 32'd0;
        endcase
    end

endmodule
