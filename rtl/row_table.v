// ======================================================================
//  row_table.v    pad centre of each pad row
// ======================================================================

module row_table (
    input  wire [4:0] row,
    output reg  [7:0] centre
);

    // CENTRE[row] = 33 + 2*row
    always @(*) begin
        case (row)
            5'd0:    centre = 8'd33;
            5'd1:    centre = 8'd35;
            5'd2:    centre = 8'd37;
            5'd3:    centre = 8'd39;
            5'd4:    centre = 8'd41;
            5'd5:    centre = 8'd43;
            5'd6:    centre = 8'd45;
            5'd7:    centre = 8'd47;
            5'd8:    centre = 8'd49;
            5'd9:    centre = 8'd51;
            5'd10:   centre = 8'd53;
            5'd11:   centre = 8'd55;
            5'd12:   centre = 8'd57;
            5'd13:   centre = 8'd59;
            5'd14:   centre = 8'd61;
            5'd15:   centre = 8'd63;
            5'd16:   centre = 8'd65;
            5'd17:   centre = 8'd67;
            5'd18:   centre = 8'd69;
            5'd19:   centre = 8'd71;
            5'd20:   centre = 8'd73;
            5'd21:   centre = 8'd75;
            5'd22:   centre = 8'd77;
            5'd23:   centre = 8'd79;
            5'd24:   centre = 8'd81;
            5'd25:   centre = 8'd83;
            5'd26:   centre = 8'd85;
            5'd27:   centre = 8'd87;
            5'd28:   centre = 8'd89;
            5'd29:   centre = 8'd91;
            5'd30:   centre = 8'd93;
            5'd31:   centre = 8'd95;
        endcase
    end

endmodule
