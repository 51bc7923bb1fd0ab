// ===========================================================================
//  RM_IHPSG13_2P_256x32_c2_bm_bist.v   two-port SRAM, corrupts colliding reads
// ===========================================================================
//
// A read of one port in the cycle in which the other port writes the same
// address returns the old word with every bit inverted. The silicon gives
// undefined data there, and a model that returns the old or the new word
// would hide a design that depends on it. Two writes of one address in one
// cycle store the inverted data of port A for the same reason.

module RM_IHPSG13_2P_256x32_c2_bm_bist (
    input         A_CLK,
    input         A_MEN,
    input         A_WEN,
    input         A_REN,
    input  [7:0]  A_ADDR,
    input  [31:0] A_DIN,
    input         A_DLY,
    output [31:0] A_DOUT,
    input  [31:0] A_BM,
    input         A_BIST_CLK,
    input         A_BIST_EN,
    input         A_BIST_MEN,
    input         A_BIST_WEN,
    input         A_BIST_REN,
    input  [7:0]  A_BIST_ADDR,
    input  [31:0] A_BIST_DIN,
    input  [31:0] A_BIST_BM,
    input         B_CLK,
    input         B_MEN,
    input         B_WEN,
    input         B_REN,
    input  [7:0]  B_ADDR,
    input  [31:0] B_DIN,
    input         B_DLY,
    output [31:0] B_DOUT,
    input  [31:0] B_BM,
    input         B_BIST_CLK,
    input         B_BIST_EN,
    input         B_BIST_MEN,
    input         B_BIST_WEN,
    input         B_BIST_REN,
    input  [7:0]  B_BIST_ADDR,
    input  [31:0] B_BIST_DIN,
    input  [31:0] B_BIST_BM
);

    reg [31:0] memory [0:255];
    reg [31:0] a_read;
    reg [31:0] b_read;

    // ---------------------------------------------------------------------
    //  BIST multiplexers
    // ---------------------------------------------------------------------

    wire        a_clock   = A_BIST_EN ? A_BIST_CLK  : A_CLK;
    wire        a_enable  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
    wire        a_write   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
    wire        a_read_en = A_BIST_EN ? A_BIST_REN  : A_REN;
    wire [7:0]  a_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    wire [31:0] a_data    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
    wire [31:0] a_mask    = A_BIST_EN ? A_BIST_BM   : A_BM;

    wire        b_clock   = B_BIST_EN ? B_BIST_CLK  : B_CLK;
    wire        b_enable  = B_BIST_EN ? B_BIST_MEN  : B_MEN;
    wire        b_write   = B_BIST_EN ? B_BIST_WEN  : B_WEN;
    wire        b_read_en = B_BIST_EN ? B_BIST_REN  : B_REN;
    wire [7:0]  b_address = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
    wire [31:0] b_data    = B_BIST_EN ? B_BIST_DIN  : B_DIN;
    wire [31:0] b_mask    = B_BIST_EN ? B_BIST_BM   : B_BM;

    // ---------------------------------------------------------------------
    //  Collision detection
    // ---------------------------------------------------------------------

    wire a_writes = a_enable && a_write;
    wire b_writes = b_enable && b_write;
    wire a_reads  = a_enable && a_read_en && !a_write;
    wire b_reads  = b_enable && b_read_en && !b_write;

    // Both ports share one clock in this design, so the requests that both
    // ports present at the same edge are compared.
    wire collide_a_read  = a_reads && b_writes && (a_address == b_address);
    wire collide_b_read  = b_reads && a_writes && (a_address == b_address);
    wire collide_writes  = a_writes && b_writes && (a_address == b_address);

    // ---------------------------------------------------------------------
    //  Port A
    // ---------------------------------------------------------------------

    always @(posedge a_clock) begin
        if (a_writes) begin
            if (collide_writes)
                memory[a_address] <= ~a_data;
            else
                memory[a_address] <= (memory[a_address] & ~a_mask) | (a_data & a_mask);
            if (a_read_en)
                a_read <= (memory[a_address] & ~a_mask) | (a_data & a_mask);
        end else if (a_reads) begin
            if (collide_a_read)
                a_read <= ~memory[a_address];
            else
                a_read <= memory[a_address];
        end
    end

    // ---------------------------------------------------------------------
    //  Port B
    // ---------------------------------------------------------------------

    always @(posedge b_clock) begin
        if (b_writes) begin
            if (!collide_writes)
                memory[b_address] <= (memory[b_address] & ~b_mask) | (b_data & b_mask);
            if (b_read_en)
                b_read <= (memory[b_address] & ~b_mask) | (b_data & b_mask);
        end else if (b_reads) begin
            if (collide_b_read)
                b_read <= ~memory[b_address];
            else
                b_read <= memory[b_address];
        end
    end

    assign A_DOUT = a_read;
    assign B_DOUT = b_read;

endmodule
