// ======================================================================
//  sram_2p_256x32.v    link bank, two-port 256 x 32 macro
// ======================================================================

module sram_2p_256x32 (
    input  wire        clk,

    input  wire        wr_en,
    input  wire [7:0]  wr_addr,
    input  wire [31:0] wr_data,
    input  wire [31:0] wr_mask,

    input  wire        rd_en,
    input  wire [7:0]  rd_addr,
    output wire [31:0] rd_data
);

    wire [31:0] macro_dout;
    wire [31:0] unused_dout;
    reg  [31:0] rd_data_q;

    // Port A writes, port B reads
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (wr_en),
        .A_WEN       (1'b1),
        .A_REN       (1'b0),
        .A_ADDR      (wr_addr),
        .A_DIN       (wr_data),
        .A_DLY       (1'b1),
        .A_DOUT      (unused_dout),
        .A_BM        (wr_mask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clk),
        .B_MEN       (rd_en),
        .B_WEN       (1'b0),
        .B_REN       (1'b1),
        .B_ADDR      (rd_addr),
        .B_DIN       (32'd0),
        .B_DLY       (1'b1),
        .B_DOUT      (macro_dout),
        .B_BM        (32'd0),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (8'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

    // Output register at the macro pins
    // The macro's clock-to-output leaves no room for logic before this flop.
    always @(posedge clk) begin
        rd_data_q <= macro_dout;
    end

    assign rd_data = rd_data_q;

endmodule
