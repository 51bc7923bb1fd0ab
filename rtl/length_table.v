// ======================================================================
//  length_table.v    fit constants per chain length
// ======================================================================

module length_table (
    input  wire [5:0]  length,
    output reg  [21:0] slope_factor,
    output reg  [22:0] offset_factor
);

    // K(n)  = round(12 * 2^24 / (n * (n*n - 1))), halves rounded up
    // K'(n) = round(6 * 2^24 / (n * (n + 1))), halves rounded up
    // Lengths below 4 never reach the fitter and read 0.
    always @(*) begin
        case (length)
            6'd4:  begin
                slope_factor  = 22'd3355443;
                offset_factor = 23'd5033165;
            end
            6'd5:  begin
                slope_factor  = 22'd1677722;
                offset_factor = 23'd3355443;
            end
            6'd6:  begin
                slope_factor  = 22'd958698;
                offset_factor = 23'd2396745;
            end
            6'd7:  begin
                slope_factor  = 22'd599186;
                offset_factor = 23'd1797559;
            end
            6'd8:  begin
                slope_factor  = 22'd399458;
                offset_factor = 23'd1398101;
            end
            6'd9:  begin
                slope_factor  = 22'd279620;
                offset_factor = 23'd1118481;
            end
            6'd10: begin
                slope_factor  = 22'd203360;
                offset_factor = 23'd915121;
            end
            6'd11: begin
                slope_factor  = 22'd152520;
                offset_factor = 23'd762601;
            end
            6'd12: begin
                slope_factor  = 22'd117323;
                offset_factor = 23'd645278;
            end
            6'd13: begin
                slope_factor  = 22'd92183;
                offset_factor = 23'd553095;
            end
            6'd14: begin
                slope_factor  = 22'd73746;
                offset_factor = 23'd479349;
            end
            6'd15: begin
                slope_factor  = 22'd59919;
                offset_factor = 23'd419430;
            end
            6'd16: begin
                slope_factor  = 22'd49345;
                offset_factor = 23'd370086;
            end
            6'd17: begin
                slope_factor  = 22'd41121;
                offset_factor = 23'd328965;
            end
            6'd18: begin
                slope_factor  = 22'd34628;
                offset_factor = 23'd294337;
            end
            6'd19: begin
                slope_factor  = 22'd29434;
                offset_factor = 23'd264903;
            end
            6'd20: begin
                slope_factor  = 22'd25229;
                offset_factor = 23'd239675;
            end
            6'd21: begin
                slope_factor  = 22'd21789;
                offset_factor = 23'd217886;
            end
            6'd22: begin
                slope_factor  = 22'd18947;
                offset_factor = 23'd198939;
            end
            6'd23: begin
                slope_factor  = 22'd16578;
                offset_factor = 23'd182361;
            end
            6'd24: begin
                slope_factor  = 22'd14589;
                offset_factor = 23'd167772;
            end
            6'd25: begin
                slope_factor  = 22'd12906;
                offset_factor = 23'd154867;
            end
            6'd26: begin
                slope_factor  = 22'd11472;
                offset_factor = 23'd143395;
            end
            6'd27: begin
                slope_factor  = 22'd10243;
                offset_factor = 23'd133153;
            end
            6'd28: begin
                slope_factor  = 22'd9183;
                offset_factor = 23'd123970;
            end
            6'd29: begin
                slope_factor  = 22'd8265;
                offset_factor = 23'd115705;
            end
            6'd30: begin
                slope_factor  = 22'd7465;
                offset_factor = 23'd108240;
            end
            6'd31: begin
                slope_factor  = 22'd6765;
                offset_factor = 23'd101475;
            end
            6'd32: begin
                slope_factor  = 22'd6150;
                offset_factor = 23'd95325;
            end
            default: begin
                slope_factor  = 22'd0;
                offset_factor = 23'd0;
            end
        endcase
    end

endmodule
