// ======================================================================
//  shared_multiplier.v    pipelined signed 21 x 24 multiplier
// ======================================================================

module shared_multiplier (
    input  wire               clk,
    input  wire               rst_n,

    input  wire               in_valid,
    input  wire signed [20:0] operand_a,
    input  wire signed [23:0] operand_b,

    output reg                out_valid,
    output reg  signed [44:0] product
);

    // Sign handling of the partial products: each row has its sign bit
    // inverted, and this constant adds -2^(25+2i) for every row i, so no
    // row needs sign extension.
    localparam [44:0] SIGN_CONSTANT = 45'h155556000000;

    // ------------------------------------------------------------------
    //  Stage 0: operand registers
    // ------------------------------------------------------------------
    reg        [20:0] a_q;
    reg        [23:0] b_q;
    reg               valid_0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_q     <= 21'd0;
            b_q     <= 24'd0;
            valid_0 <= 1'b0;
        end else begin
            a_q     <= operand_a;
            b_q     <= operand_b;
            valid_0 <= in_valid;
        end
    end

    // ------------------------------------------------------------------
    //  Stage 1: radix-4 Booth rows and three carry-save levels
    // ------------------------------------------------------------------
    wire [22:0] a_extended;
    wire [25:0] b_single;
    wire [25:0] b_double;
    wire [44:0] row [0:11];
    wire [10:0] row_negative;

    assign a_extended = {a_q[20], a_q, 1'b0};
    assign b_single   = {b_q[23], b_q[23], b_q};
    assign b_double   = {b_q[23], b_q, 1'b0};

    genvar i;
    generate
        for (i = 0; i < 11; i = i + 1) begin : booth
            wire [2:0]  digit;
            wire        select_single;
            wire        select_double;
            wire [25:0] magnitude;
            wire [25:0] partial;

            assign digit         = a_extended[2*i+2:2*i];
            assign select_single = digit[0] ^ digit[1];
            assign select_double = (digit == 3'b100) | (digit == 3'b011);
            assign magnitude     = ({26{select_single}} & b_single) | ({26{select_double}} & b_double);
            assign partial       = magnitude ^ {26{digit[2]}};
            assign row_negative[i] = digit[2];
            assign row[i]        = {19'd0, ~partial[25], partial[24:0]} << (2 * i);
        end
    endgenerate

    // negation ones of every row, merged with the sign constant
    assign row[11] = SIGN_CONSTANT
                   | {24'd0, row_negative[10], 1'b0, row_negative[9], 1'b0,
                      row_negative[8], 1'b0, row_negative[7], 1'b0,
                      row_negative[6], 1'b0, row_negative[5], 1'b0,
                      row_negative[4], 1'b0, row_negative[3], 1'b0,
                      row_negative[2], 1'b0, row_negative[1], 1'b0,
                      row_negative[0]};

    // level 1, twelve rows to eight
    wire [44:0] l1_sum_0;
    wire [44:0] l1_carry_0;
    wire [44:0] l1_sum_1;
    wire [44:0] l1_carry_1;
    wire [44:0] l1_sum_2;
    wire [44:0] l1_carry_2;
    wire [44:0] l1_sum_3;
    wire [44:0] l1_carry_3;

    assign l1_sum_0   = row[0] ^ row[1] ^ row[2];
    assign l1_carry_0 = ((row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2])) << 1;
    assign l1_sum_1   = row[3] ^ row[4] ^ row[5];
    assign l1_carry_1 = ((row[3] & row[4]) | (row[3] & row[5]) | (row[4] & row[5])) << 1;
    assign l1_sum_2   = row[6] ^ row[7] ^ row[8];
    assign l1_carry_2 = ((row[6] & row[7]) | (row[6] & row[8]) | (row[7] & row[8])) << 1;
    assign l1_sum_3   = row[9] ^ row[10] ^ row[11];
    assign l1_carry_3 = ((row[9] & row[10]) | (row[9] & row[11]) | (row[10] & row[11])) << 1;

    // level 2, eight rows to six
    wire [44:0] l2_sum_0;
    wire [44:0] l2_carry_0;
    wire [44:0] l2_sum_1;
    wire [44:0] l2_carry_1;

    assign l2_sum_0   = l1_sum_0 ^ l1_carry_0 ^ l1_sum_1;
    assign l2_carry_0 = ((l1_sum_0 & l1_carry_0) | (l1_sum_0 & l1_sum_1) | (l1_carry_0 & l1_sum_1)) << 1;
    assign l2_sum_1   = l1_carry_1 ^ l1_sum_2 ^ l1_carry_2;
    assign l2_carry_1 = ((l1_carry_1 & l1_sum_2) | (l1_carry_1 & l1_carry_2) | (l1_sum_2 & l1_carry_2)) << 1;

    // level 3, six rows to four
    wire [44:0] l3_sum_0;
    wire [44:0] l3_carry_0;
    wire [44:0] l3_sum_1;
    wire [44:0] l3_carry_1;

    assign l3_sum_0   = l2_sum_0 ^ l2_carry_0 ^ l2_sum_1;
    assign l3_carry_0 = ((l2_sum_0 & l2_carry_0) | (l2_sum_0 & l2_sum_1) | (l2_carry_0 & l2_sum_1)) << 1;
    assign l3_sum_1   = l2_carry_1 ^ l1_sum_3 ^ l1_carry_3;
    assign l3_carry_1 = ((l2_carry_1 & l1_sum_3) | (l2_carry_1 & l1_carry_3) | (l1_sum_3 & l1_carry_3)) << 1;

    reg [44:0] stage_row_0;
    reg [44:0] stage_row_1;
    reg [44:0] stage_row_2;
    reg [44:0] stage_row_3;
    reg        valid_1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_row_0 <= 45'd0;
            stage_row_1 <= 45'd0;
            stage_row_2 <= 45'd0;
            stage_row_3 <= 45'd0;
            valid_1     <= 1'b0;
        end else begin
            stage_row_0 <= l3_sum_0;
            stage_row_1 <= l3_carry_0;
            stage_row_2 <= l3_sum_1;
            stage_row_3 <= l3_carry_1;
            valid_1     <= valid_0;
        end
    end

    // ------------------------------------------------------------------
    //  Stage 2: last two carry-save levels and the final adder
    // ------------------------------------------------------------------
    wire [44:0] l4_sum;
    wire [44:0] l4_carry;
    wire [44:0] l5_sum;
    wire [44:0] l5_carry;

    assign l4_sum   = stage_row_0 ^ stage_row_1 ^ stage_row_2;
    assign l4_carry = ((stage_row_0 & stage_row_1) | (stage_row_0 & stage_row_2) | (stage_row_1 & stage_row_2)) << 1;
    assign l5_sum   = l4_sum ^ l4_carry ^ stage_row_3;
    assign l5_carry = ((l4_sum & l4_carry) | (l4_sum & stage_row_3) | (l4_carry & stage_row_3)) << 1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product   <= 45'sd0;
            out_valid <= 1'b0;
        end else begin
            product   <= l5_sum + l5_carry;
            out_valid <= valid_1;
        end
    end

endmodule
