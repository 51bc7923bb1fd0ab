// ===========================================================================
//  scan_shift_tb.v   shift test of every scan chain of the seeder
// ===========================================================================

`timescale 1ns/1ps

module scan_shift_tb;

    // =======================================================================
    //  Shift clock and chains
    // =======================================================================

    // The clocks run in phase at 20 MHz. Inputs change at the falling edge,
    // and the outputs are strobed 5 ns ahead of the rising edge.
    localparam real    PERIOD     = 50.0;
    localparam real    STROBE     = 20.0;
    localparam integer CHAINS     = 10;
    localparam integer CLOCKS     = 3;
    localparam integer MAX_CYCLES = 16384;

    // Each chain's length and clock (0 clk, 1 link_clk, 2 sc_clk) come in as
    // plusargs, such as +length3=821 +clock3=0.
    integer length   [0:CHAINS-1];
    integer clock_of [0:CHAINS-1];
    integer given;
    integer longest;
    integer cycles;
    integer chain;

    initial begin
        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), given) || given < 1) begin
                $display("scan_shift: FAIL  no length for chain %0d", chain);
                $finish;
            end
            length[chain] = given;
            if (!$value$plusargs($sformatf("clock%0d=%%d", chain), given) || given < 0 || given >= CLOCKS) begin
                $display("scan_shift: FAIL  no clock for chain %0d", chain);
                $finish;
            end
            clock_of[chain] = given;
            if (length[chain] > longest) longest = length[chain];
        end

        // Every flop is flushed once, and then every chain returns at least
        // one whole chain length of the pattern plus 64 bits.
        cycles = 2 * longest + 64;
        if (cycles > MAX_CYCLES) begin
            $display("scan_shift: FAIL  chains of %0d flops exceed the testbench's %0d cycles",
                     longest, MAX_CYCLES);
            $finish;
        end
    end

    // =======================================================================
    //  Device under test
    // =======================================================================

    reg          clk       = 1'b0;
    reg          link_clk  = 1'b0;
    reg          sc_clk    = 1'b0;
    reg          scan_en   = 1'b1;
    reg          test_mode = 1'b1;
    reg  [9:0]   scan_in   = 10'h0;
    wire [9:0]   scan_out;

    wire         hit_ready;
    wire         seed_valid;
    wire [63:0]  seed_data;
    wire         raw_out_valid;
    wire [127:0] raw_out_data;
    wire         sc_ack;
    wire [31:0]  sc_rdata;

    // Resets stay released, because test_mode takes them straight from the
    // pins to the flops.
    seeder dut (
        .clk           (clk),
        .rst_n         (1'b1),
        .link_clk      (link_clk),
        .link_rst_n    (1'b1),
        .sc_clk        (sc_clk),
        .sc_rst_n      (1'b1),
        .hit_valid     (1'b0),
        .hit_ready     (hit_ready),
        .hit_data      (48'h0),
        .seed_valid    (seed_valid),
        .seed_ready    (1'b0),
        .seed_data     (seed_data),
        .raw_in_valid  (1'b0),
        .raw_in_data   (128'h0),
        .raw_out_valid (raw_out_valid),
        .raw_out_data  (raw_out_data),
        .sc_req        (1'b0),
        .sc_write      (1'b0),
        .sc_addr       (8'h00),
        .sc_wdata      (32'h0),
        .sc_ack        (sc_ack),
        .sc_rdata      (sc_rdata),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // =======================================================================
    //  Pattern
    // =======================================================================

    // One 32-bit LFSR a chain, each from its own seed, so that no two chains
    // carry the same bits and a chain of the wrong length is seen at once.
    reg  [31:0] lfsr [0:CHAINS-1];
    reg  [9:0]  sent [0:MAX_CYCLES-1];

    function [31:0] step(input [31:0] value);
        step = {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
    endfunction

    // =======================================================================
    //  Shift and compare
    // =======================================================================

    integer compared   [0:CHAINS-1];
    integer mismatches [0:CHAINS-1];
    integer first_bad  [0:CHAINS-1];
    integer first_run  [0:CHAINS-1];
    integer placed     [0:CHAINS-1];
    integer misplaced  [0:CHAINS-1];
    integer first_off  [0:CHAINS-1];
    reg [8*200-1:0] first_name [0:CHAINS-1];
    integer cycle;
    integer run;
    integer span;
    integer failed;
    integer unloaded;
    integer unknown;

    function [8*16-1:0] run_name(input integer which);
        case (which)
            0:       run_name = "all clocks";
            1:       run_name = "clk alone";
            2:       run_name = "link_clk alone";
            default: run_name = "sc_clk alone";
        endcase
    endfunction

    function [8*8-1:0] clock_name(input integer which);
        case (which)
            0:       clock_name = "clk";
            1:       clock_name = "link_clk";
            default: clock_name = "sc_clk";
        endcase
    endfunction

    task pulse(input [CLOCKS-1:0] clocks);
        begin
            #(PERIOD / 2 - STROBE);
            clk      = clocks[0];
            link_clk = clocks[1];
            sc_clk   = clocks[2];
            #(PERIOD / 2);
            clk      = 1'b0;
            link_clk = 1'b0;
            sc_clk   = 1'b0;
        end
    endtask

    // Shifts for count cycles with the given clocks, and compares every
    // chain on those clocks once its length has passed.
    task shift(input [CLOCKS-1:0] clocks, input integer count, input integer which);
        begin
            for (cycle = 0; cycle < count; cycle = cycle + 1) begin
                for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                    lfsr[chain]    = step(lfsr[chain]);
                    scan_in[chain] = lfsr[chain][0];
                end
                sent[cycle] = scan_in;

                #(STROBE);
                for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                    if (clocks[clock_of[chain]] && cycle >= length[chain]) begin
                        compared[chain] = compared[chain] + 1;
                        if (scan_out[chain] !== sent[cycle - length[chain]][chain]) begin
                            if (mismatches[chain] == 0) begin
                                first_bad[chain] = cycle;
                                first_run[chain] = which;
                            end
                            mismatches[chain] = mismatches[chain] + 1;
                        end
                    end
                end
                pulse(clocks);
            end
        end
    endtask

    // After the last shift edge the flop at position p holds the bit that
    // was driven p cycles before the last one.
    task place(input integer which, input integer position, input value,
               input [8*200-1:0] name);
        begin
            placed[which] = placed[which] + 1;
            if (value !== sent[cycles - 1 - position][which]) begin
                if (misplaced[which] == 0) begin
                    first_off[which]  = position;
                    first_name[which] = name;
                end
                misplaced[which] = misplaced[which] + 1;
            end
        end
    endtask

    initial begin
        #1;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            lfsr[chain]       = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
            compared[chain]   = 0;
            mismatches[chain] = 0;
            first_bad[chain]  = -1;
            first_run[chain]  = -1;
            placed[chain]     = 0;
            misplaced[chain]  = 0;
            first_off[chain]  = -1;
        end
        #(PERIOD - 1);

        // ---- Shift on all clocks ----------------------------------------
        shift(3'b111, cycles, 0);

        // ---- Chain order ------------------------------------------------
        // The script writes one call of place() for each line of the chain
        // file, naming the flop's Q in the netlist.
        #(STROBE);
`include "scan_flops.vh"

        // ---- Capture ----------------------------------------------------
        // One functional edge from the shifted state, then a full unload.
        // Unknown bits are counted only, because the memories' outputs are
        // unknown in this test.
        scan_en = 1'b0;
        pulse(3'b111);
        scan_en  = 1'b1;
        unloaded = 0;
        unknown  = 0;
        for (cycle = 0; cycle < longest; cycle = cycle + 1) begin
            #(STROBE);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (cycle < length[chain]) begin
                    unloaded = unloaded + 1;
                    if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) unknown = unknown + 1;
                end
            end
            pulse(3'b111);
        end

        // ---- Shift on one clock at a time -------------------------------
        // A flop on another clock than its chain's holds here, so the chain
        // breaks. In phase, the first run cannot tell the clocks apart.
        for (run = 1; run <= CLOCKS; run = run + 1) begin
            span = 0;
            for (chain = 0; chain < CHAINS; chain = chain + 1)
                if (clock_of[chain] == run - 1 && length[chain] > span) span = length[chain];
            if (span > 0) shift(1 << (run - 1), span + 64, run);
        end

        // ---- Report -----------------------------------------------------
        failed = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (mismatches[chain] == 0)
                $display("scan_shift: chain %0d  %0s  length %0d  %0d bits compared, all match",
                         chain, clock_name(clock_of[chain]), length[chain], compared[chain]);
            else
                $display("scan_shift: chain %0d  %0s  length %0d  %0d bits compared, %0d mismatches, first at cycle %0d of the shift on %0s",
                         chain, clock_name(clock_of[chain]), length[chain], compared[chain],
                         mismatches[chain], first_bad[chain], run_name(first_run[chain]));
            if (misplaced[chain] == 0 && placed[chain] == length[chain])
                $display("scan_shift: chain %0d  %0d flops hold their listed positions",
                         chain, placed[chain]);
            else if (misplaced[chain] == 0)
                $display("scan_shift: chain %0d  %0d flops listed for length %0d",
                         chain, placed[chain], length[chain]);
            else
                $display("scan_shift: chain %0d  %0d of %0d flops off their listed positions, first at position %0d (%0s)",
                         chain, misplaced[chain], placed[chain], first_off[chain], first_name[chain]);
            if (mismatches[chain] != 0 || misplaced[chain] != 0 || placed[chain] != length[chain])
                failed = failed + 1;
        end
        $display("scan_shift: capture  1 cycle, %0d bits unloaded, %0d unknown", unloaded, unknown);
        if (failed == 0)
            $display("scan_shift: PASS  %0d chains return the pattern after their lengths, in their listed order and on their own clocks",
                     CHAINS);
        else
            $display("scan_shift: FAIL  %0d of %0d chains break the pattern, their listed order or their clocks",
                     failed, CHAINS);
        $finish;
    end

endmodule
