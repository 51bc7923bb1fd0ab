// ======================================================================
//  sram_1p_256x16.v    bin index, single-port 256 x 16 macro
// ======================================================================

module sram_1p_256x16 (
    input  wire        clk,
    input  wire        en,
    input  wire        we,
    input  wire [7:0]  addr,
    input  wire [15:0] wdata,
    output wire [15:0] rdata
);

    wire [15:0] macro_dout;
    reg  [15:0] rdata_q;

    RM_IHPSG13_1P_256x16_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (en),
        .A_WEN       (we),
        .A_REN       (~we),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        ({16{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (16'd0),
        .A_BIST_BM   (16'd0)
    );

    // Output register at the macro pins
    // The macro's clock-to-output leaves no room for logic before this flop.
    always @(posedge clk) begin
        rdata_q <= macro_dout;
    end

    assign rdata = rdata_q;

endmodule
