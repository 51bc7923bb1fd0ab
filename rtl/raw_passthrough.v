// ======================================================================
//  raw_passthrough.v    two link_clk stages for the raw bus
// ======================================================================

module raw_passthrough (
    input  wire         link_clk,
    input  wire         link_rst_n,
    input  wire         test_enable,

    input  wire         raw_in_valid,
    input  wire [127:0] raw_in_data,
    output wire         raw_out_valid,
    output wire [127:0] raw_out_data
);

    reg         stage1_valid;
    reg         stage2_valid;
    reg [127:0] stage1_data;
    reg [127:0] stage2_data;
    wire        stage1_clk;
    wire        stage2_clk;

    // ------------------------------------------------------------------
    //  Valid bits
    // ------------------------------------------------------------------

    always @(posedge link_clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
        end else begin
            stage1_valid <= raw_in_valid;
            stage2_valid <= stage1_valid;
        end
    end

    // ------------------------------------------------------------------
    //  Data stages
    // ------------------------------------------------------------------

    // Each stage is gated by the valid bit at its own input, so a gap or
    // the end of a burst never lets a stage load a stale word.
    clock_gate u_stage1_gate (
        .clk         (link_clk),
        .enable      (raw_in_valid),
        .test_enable (test_enable),
        .gated_clk   (stage1_clk)
    );

    clock_gate u_stage2_gate (
        .clk         (link_clk),
        .enable      (stage1_valid),
        .test_enable (test_enable),
        .gated_clk   (stage2_clk)
    );

    always @(posedge stage1_clk) begin
        stage1_data <= raw_in_data;
    end

    always @(posedge stage2_clk) begin
        stage2_data <= stage1_data;
    end

    assign raw_out_valid = stage2_valid;
    assign raw_out_data  = stage2_data;

endmodule
