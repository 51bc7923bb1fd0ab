// ===========================================================================
//  reset_xcheck_tb.v   control outputs known after the resets
// ===========================================================================

`timescale 1ns/1ps

module reset_xcheck_tb;

    // =======================================================================
    //  Clocks, reset lengths and check window
    // =======================================================================

    localparam real CLK_PERIOD      = 7.30;
    localparam real LINK_CLK_PERIOD = 6.237;
    localparam real SC_CLK_PERIOD   = 24.95;

    // The resets are asserted together after the first clock edges and held
    // for the minimum lengths of the Seeder interface, section 7.2.
    localparam real RESET_START     = 1.0;
    localparam real CORE_RESET      = 100.0;
    localparam real SC_RESET        = 100.0;
    localparam real LINK_RESET      = 4 * LINK_CLK_PERIOD;

    parameter integer CYCLES        = 256;

    // =======================================================================
    //  Device under test
    // =======================================================================

    reg          clk        = 1'b0;
    reg          link_clk   = 1'b0;
    reg          sc_clk     = 1'b0;
    reg          rst_n;
    reg          link_rst_n;
    reg          sc_rst_n;

    reg          hit_valid  = 1'b0;
    reg  [47:0]  hit_data   = 48'h0;
    reg          seed_ready = 1'b0;
    reg          raw_in_valid = 1'b0;
    reg  [127:0] raw_in_data  = 128'h0;
    reg          sc_req     = 1'b0;
    reg          sc_write   = 1'b0;
    reg  [7:0]   sc_addr    = 8'h00;
    reg  [31:0]  sc_wdata   = 32'h0;
    reg          scan_en    = 1'b0;
    reg          test_mode  = 1'b0;
    reg  [9:0]   scan_in    = 10'h0;

    wire         hit_ready;
    wire         seed_valid;
    wire [63:0]  seed_data;
    wire         raw_out_valid;
    wire [127:0] raw_out_data;
    wire         sc_ack;
    wire [31:0]  sc_rdata;
    wire [9:0]   scan_out;

    seeder dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .link_clk      (link_clk),
        .link_rst_n    (link_rst_n),
        .sc_clk        (sc_clk),
        .sc_rst_n      (sc_rst_n),
        .hit_valid     (hit_valid),
        .hit_ready     (hit_ready),
        .hit_data      (hit_data),
        .seed_valid    (seed_valid),
        .seed_ready    (seed_ready),
        .seed_data     (seed_data),
        .raw_in_valid  (raw_in_valid),
        .raw_in_data   (raw_in_data),
        .raw_out_valid (raw_out_valid),
        .raw_out_data  (raw_out_data),
        .sc_req        (sc_req),
        .sc_write      (sc_write),
        .sc_addr       (sc_addr),
        .sc_wdata      (sc_wdata),
        .sc_ack        (sc_ack),
        .sc_rdata      (sc_rdata),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // =======================================================================
    //  Stimulus
    // =======================================================================

    always #(CLK_PERIOD / 2)      clk      = ~clk;
    always #(LINK_CLK_PERIOD / 2) link_clk = ~link_clk;
    always #(SC_CLK_PERIOD / 2)   sc_clk   = ~sc_clk;

    // Resets start unknown, so that the assertion is an edge for every
    // process, including those that start after the first time step.
    initial begin
        #(RESET_START);
        rst_n      = 1'b0;
        link_rst_n = 1'b0;
        sc_rst_n   = 1'b0;
    end

    initial begin
        #(RESET_START + CORE_RESET) rst_n = 1'b1;
    end

    initial begin
        #(RESET_START + SC_RESET) sc_rst_n = 1'b1;
    end

    initial begin
        #(RESET_START + LINK_RESET) link_rst_n = 1'b1;
    end

    // Raw words are offered in a known pseudo-random pattern, so that
    // raw_out_valid is exercised and never follows an unknown input.
    reg [15:0] raw_pattern = 16'hACE1;

    always @(negedge link_clk) begin
        raw_pattern  <= {raw_pattern[14:0],
                         raw_pattern[15] ^ raw_pattern[13] ^ raw_pattern[12] ^ raw_pattern[10]};
        raw_in_valid <= raw_pattern[0];
        raw_in_data  <= {8{raw_pattern}};
    end

    // =======================================================================
    //  Checks
    // =======================================================================

    // Each output is sampled at both edges of its own clock, from the first
    // edge after the last reset release, for CYCLES cycles of that clock.
    localparam real CHECK_START = RESET_START + CORE_RESET;

    integer edges   [0:3];
    integer unknown [0:3];
    real    first   [0:3];
    reg     done    [0:3];

    integer index;

    initial begin
        for (index = 0; index < 4; index = index + 1) begin
            edges[index]   = 0;
            unknown[index] = 0;
            first[index]   = -1.0;
            done[index]    = 1'b0;
        end
    end

    task automatic sample(input integer which, input value);
        begin
            if ($realtime > CHECK_START && !done[which]) begin
                edges[which] = edges[which] + 1;
                if (value !== 1'b0 && value !== 1'b1) begin
                    if (unknown[which] == 0) first[which] = $realtime;
                    unknown[which] = unknown[which] + 1;
                end
                if (edges[which] >= 2 * CYCLES) done[which] = 1'b1;
            end
        end
    endtask

    always @(clk)      sample(0, hit_ready);
    always @(clk)      sample(1, seed_valid);
    always @(sc_clk)   sample(2, sc_ack);
    always @(link_clk) sample(3, raw_out_valid);

    function [8*16-1:0] output_name(input integer which);
        case (which)
            0: output_name = "hit_ready";
            1: output_name = "seed_valid";
            2: output_name = "sc_ack";
            default: output_name = "raw_out_valid";
        endcase
    endfunction

    function [8*8-1:0] clock_name(input integer which);
        case (which)
            0, 1:    clock_name = "clk";
            2:       clock_name = "sc_clk";
            default: clock_name = "link_clk";
        endcase
    endfunction

    integer failed;

    initial begin
        // Icarus does not wake a wait on array words, so the flags are polled.
        while (!(done[0] && done[1] && done[2] && done[3])) @(posedge sc_clk);
        failed = 0;
        $display("reset_xcheck: resets released at %0.3f ns (rst_n, sc_rst_n) and %0.3f ns (link_rst_n)",
                 RESET_START + CORE_RESET, RESET_START + LINK_RESET);
        for (index = 0; index < 4; index = index + 1) begin
            if (unknown[index] == 0)
                $display("reset_xcheck: %0s  %0d edges of %0s, all known, last value %b",
                         output_name(index), edges[index], clock_name(index),
                         index == 0 ? hit_ready : index == 1 ? seed_valid :
                         index == 2 ? sc_ack : raw_out_valid);
            else begin
                $display("reset_xcheck: %0s  %0d edges of %0s, %0d unknown, first at %0.3f ns",
                         output_name(index), edges[index], clock_name(index),
                         unknown[index], first[index]);
                failed = failed + 1;
            end
        end
        if (failed == 0)
            $display("reset_xcheck: PASS  4 control outputs known for %0d cycles of their clocks", CYCLES);
        else
            $display("reset_xcheck: FAIL  %0d of 4 control outputs unknown after the resets", failed);
        $finish;
    end

endmodule
