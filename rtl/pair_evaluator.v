// ======================================================================
//  pair_evaluator.v    straight-line cost of one up-down pair
// ======================================================================

module pair_evaluator (
    input  wire        clk,
    input  wire [8:0]  up_pad_diff,
    input  wire [10:0] up_time_diff,
    input  wire [8:0]  down_pad_diff,
    input  wire [10:0] down_time_diff,
    input  wire        up_ok,
    input  wire        down_ok,
    output wire        valid,
    output wire [11:0] cost
);

    // ------------------------------------------------------------------
    //  Second differences
    // ------------------------------------------------------------------

    // the diffs are taken against the center, so pu - 2pc + pd is their sum
    wire [9:0]  pad_sum   = {up_pad_diff[8], up_pad_diff} + {down_pad_diff[8], down_pad_diff};
    wire [11:0] time_sum  = {up_time_diff[10], up_time_diff} + {down_time_diff[10], down_time_diff};
    wire [8:0]  pad_neg   = 9'd0 - pad_sum[8:0];
    wire [10:0] time_neg  = 11'd0 - time_sum[10:0];
    wire [8:0]  pad_abs   = pad_sum[9] ? pad_neg : pad_sum[8:0];
    wire [10:0] time_abs  = time_sum[11] ? time_neg : time_sum[10:0];

    reg  [8:0]  pad_held;
    reg  [10:0] time_held;

    always @(posedge clk) begin
        pad_held  <= pad_abs;
        time_held <= time_abs;
    end

    // ------------------------------------------------------------------
    //  Cost and window check
    // ------------------------------------------------------------------

    assign cost  = {3'b000, pad_held} + {1'b0, time_held};
    assign valid = up_ok & down_ok;

endmodule
