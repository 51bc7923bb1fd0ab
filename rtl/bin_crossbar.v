// ======================================================================
//  bin_crossbar.v    hit bank and bin index routing during load
// ======================================================================

module bin_crossbar (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [1:0]   phase,

    input  wire         ld_we,
    input  wire [1:0]   ld_bank,
    input  wire [7:0]   ld_addr,
    input  wire [31:0]  ld_wdata,

    input  wire         dir_we,
    input  wire [7:0]   dir_addr,
    input  wire [15:0]  dir_wdata,
    output wire         dir_busy,

    input  wire [2:0]   fr_en,
    input  wire [14:0]  fr_row,
    input  wire [23:0]  fr_addr,
    output wire [95:0]  fr_rdata,

    output wire [3:0]   hb_en,
    output wire [3:0]   hb_we,
    output wire [31:0]  hb_addr,
    output wire [127:0] hb_wdata,
    input  wire [127:0] hb_rdata,

    output wire         bi_en,
    output wire         bi_we,
    output wire [7:0]   bi_addr,
    output wire [15:0]  bi_wdata
);

    // ------------------------------------------------------------------
    //  Requests to the hit banks
    // ------------------------------------------------------------------

    wire load_phase = (phase == 2'd0);

    // only the bank bits of each role's row are needed here
    wire unused_row_bits = ^{fr_row[14:12], fr_row[9:7], fr_row[4:2]};

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_bank
            wire loader_hit = ld_we & (ld_bank == b);
            wire down_hit   = fr_en[0] & (fr_row[1:0] == b);
            wire center_hit = fr_en[1] & (fr_row[6:5] == b);
            wire up_hit     = fr_en[2] & (fr_row[11:10] == b);

            // the loader wins a collision, which the row floor rules out
            assign hb_en[b]          = load_phase & (loader_hit | down_hit | center_hit | up_hit);
            assign hb_we[b]          = load_phase & loader_hit;
            assign hb_addr[b*8 +: 8] = loader_hit ? ld_addr :
                                       down_hit   ? fr_addr[7:0] :
                                       center_hit ? fr_addr[15:8] :
                                                    fr_addr[23:16];
            assign hb_wdata[b*32 +: 32] = ld_wdata;
        end
    endgenerate

    // ------------------------------------------------------------------
    //  Read data by role
    // ------------------------------------------------------------------

    // bank of each role, delayed to the wrapper's read latency
    reg [5:0] role_bank_1;
    reg [5:0] role_bank_2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            role_bank_1 <= 6'd0;
            role_bank_2 <= 6'd0;
        end else begin
            role_bank_1 <= {fr_row[11:10], fr_row[6:5], fr_row[1:0]};
            role_bank_2 <= role_bank_1;
        end
    end

    genvar r;
    generate
        for (r = 0; r < 3; r = r + 1) begin : g_role
            wire [1:0] bank = role_bank_2[r*2 +: 2];
            assign fr_rdata[r*32 +: 32] = hb_rdata[bank*32 +: 32];
        end
    endgenerate

    // ------------------------------------------------------------------
    //  Bin directory
    // ------------------------------------------------------------------

    assign bi_en    = load_phase & dir_we;
    assign bi_we    = load_phase & dir_we;
    assign bi_addr  = dir_addr;
    assign bi_wdata = dir_wdata;
    assign dir_busy = ~load_phase;

endmodule
