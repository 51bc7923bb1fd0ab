// ===========================================================================
//  seeder_tb.sv   self-checking top-level testbench of the seeder
// ===========================================================================

`timescale 1ns/1ps

module seeder_tb;

    // =======================================================================
    //  Constants
    // =======================================================================

    localparam int  MAX_HITS      = 8192;
    localparam int  MAX_SEEDS     = 2048;
    localparam int  MAX_SLICES    = 256;
    localparam int  MAX_ERRORS    = 25;
    localparam int  STUCK_LIMIT   = 30000;
    localparam int  REG_TIMEOUT   = 1000;

    localparam real LINK_PERIOD   = 6.237;
    localparam real SC_PERIOD     = 24.95;
    localparam real CORE_RESET_NS = 100.0;
    localparam real LINK_RESET_NS = 25.0;

    // Inputs change this long after their clock edge. Verilator lets a
    // non-blocking write made by a process woken at an edge reach the flops
    // of that same edge, so no input is ever driven on the edge itself.
    localparam real SKEW          = 0.5;

    localparam logic [7:0] REG_ID          = 8'h00;
    localparam logic [7:0] REG_PAD_WINDOW  = 8'h01;
    localparam logic [7:0] REG_TIME_WINDOW = 8'h02;
    localparam logic [7:0] REG_PASS_COUNT  = 8'h03;
    localparam logic [7:0] REG_MIN_LENGTH  = 8'h04;
    localparam logic [7:0] REG_STATUS      = 8'h05;
    localparam logic [7:0] REG_BIN_ADDR    = 8'h06;
    localparam logic [7:0] REG_BIN_DATA    = 8'h07;
    localparam logic [7:0] REG_HIT_COUNT   = 8'h08;
    localparam logic [7:0] REG_DROP_COUNT  = 8'h09;
    localparam logic [7:0] REG_OVER_COUNT  = 8'h0A;
    localparam logic [7:0] REG_LINK_COUNT  = 8'h0B;
    localparam logic [7:0] REG_SEED_COUNT  = 8'h0C;
    localparam logic [7:0] REG_SLICE_COUNT = 8'h0D;
    localparam logic [7:0] REG_LAST        = 8'h0D;

    localparam logic [31:0] ID_VALUE = 32'h5EED_0100;

    // register transfer outcomes
    localparam int XFER_DONE      = 0;
    localparam int XFER_ABANDONED = 1;
    localparam int XFER_TIMEOUT   = 2;

    // seed_ready behaviour
    localparam int READY_HIGH   = 0;
    localparam int READY_RANDOM = 1;
    localparam int READY_STALLS = 2;
    localparam int READY_LOW    = 3;

    // hit feed gaps
    localparam int GAPS_NONE   = 0;
    localparam int GAPS_RANDOM = 1;

    // case options
    localparam int OPT_BOUND     = 1;
    localparam int OPT_FIGURES   = 2;
    localparam int OPT_QUICK     = 4;
    localparam int OPT_NOISE     = 8;
    localparam int OPT_STATUS    = 16;
    localparam int OPT_BINS      = 32;
    localparam int OPT_BY_SLICE  = 64;
    localparam int OPT_LONG_STALL = 128;

    // =======================================================================
    //  Device under test
    // =======================================================================

    logic          clk = 1'b0;
    logic          link_clk = 1'b0;
    logic          sc_clk = 1'b0;
    logic          rst_n = 1'b1;
    logic          link_rst_n = 1'b1;
    logic          sc_rst_n = 1'b1;

    logic          hit_valid = 1'b0;
    wire           hit_ready;
    logic [47:0]   hit_data = '0;
    wire           seed_valid;
    logic          seed_ready = 1'b0;
    wire  [63:0]   seed_data;

    logic          raw_in_valid = 1'b0;
    logic [127:0]  raw_in_data = '0;
    wire           raw_out_valid;
    wire  [127:0]  raw_out_data;

    logic          sc_req = 1'b0;
    logic          sc_write = 1'b0;
    logic [7:0]    sc_addr = '0;
    logic [31:0]   sc_wdata = '0;
    wire           sc_ack;
    wire  [31:0]   sc_rdata;

    logic          scan_en = 1'b0;
    logic          test_mode = 1'b0;
    logic [9:0]    scan_in = '0;
    wire  [9:0]    scan_out;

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
    //  Run control, random numbers and errors
    // =======================================================================

    string       test_name = "workload";
    string       case_dir = "tests/cases/";
    real         clk_period = 7.30;
    real         timeout_us = 4000.0;
    int unsigned random_state = 32'h2545_F491;
    int          error_count = '0;
    bit          random_phase = '0;
    bit          checks_on = '0;
    real         core_asserted_at = 0.0;
    real         core_released_at = 0.0;
    real         slow_asserted_at = 0.0;
    real         link_asserted_at = 0.0;

    function automatic int unsigned next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic int unsigned pick(int unsigned range);
        return next_random() % range;
    endfunction

    function automatic logic [127:0] random_word();
        return {next_random(), next_random(), next_random(), next_random()};
    endfunction

    bit stop_request = '0;

    task automatic fail(input string message);
        error_count++;
        $display("ERROR %0.3f ns: %s", $realtime, message);
    endtask

    // A run stops here only, so the last line is always the verdict
    initial begin : finisher
        wait (stop_request || error_count >= MAX_ERRORS);
        if (!stop_request) $display("too many errors, run stopped");
        report_traffic();
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d error(s) in test %s", error_count, test_name);
            $display("BENCH FAIL");
        end
        $finish;
    end

    // =======================================================================
    //  Clocks
    // =======================================================================

    bit  clocks_go = '0;
    real clk_phase = 0.0;
    real link_phase = 0.0;
    real sc_phase = 0.0;

    // Each clock runs from absolute edge times, so the rounding of half
    // periods to the time precision never accumulates.
    initial begin : core_clock
        real start;
        longint half;
        wait (clocks_go);
        start = $realtime + clk_phase;
        for (half = 0; ; half++) begin
            #(start + half * clk_period / 2.0 - $realtime);
            clk = ~clk;
        end
    end

    initial begin : link_clock
        real start;
        longint half;
        wait (clocks_go);
        start = $realtime + link_phase;
        for (half = 0; ; half++) begin
            #(start + half * LINK_PERIOD / 2.0 - $realtime);
            link_clk = ~link_clk;
        end
    end

    initial begin : sc_clock
        real start;
        longint half;
        wait (clocks_go);
        start = $realtime + sc_phase;
        for (half = 0; ; half++) begin
            #(start + half * SC_PERIOD / 2.0 - $realtime);
            sc_clk = ~sc_clk;
        end
    end

    // =======================================================================
    //  Case files
    // =======================================================================

    logic [47:0] hit_mem  [0:MAX_HITS-1];
    logic [63:0] seed_mem [0:MAX_SEEDS-1];
    logic [31:0] meta     [0:15];
    string       case_name;
    int          case_hits = '0;
    int          case_seeds = '0;
    int          case_slices = '0;

    task automatic load_case(input string name);
        int lasts;
        case_name = name;
        for (int i = 0; i < MAX_HITS; i++) hit_mem[i] = '1;
        for (int i = 0; i < MAX_SEEDS; i++) seed_mem[i] = '1;
        for (int i = 0; i < 16; i++) meta[i] = '1;
        $readmemh({case_dir, name, ".meta.hex"}, meta);
        $readmemh({case_dir, name, ".hits.hex"}, hit_mem);
        $readmemh({case_dir, name, ".seeds.hex"}, seed_mem);

        // A missing or short file only warns in $readmemh, so its words
        // are checked against the sentinels written above.
        if (meta[15] == '1 || meta[4] == '1) begin
            fail({"case ", name, ": meta file missing or short"});
            stop_request = 1'b1;
            return;
        end
        case_hits = meta[4];
        case_slices = meta[5];
        case_seeds = meta[6];
        if (case_hits < 1 || case_hits > MAX_HITS || case_seeds > MAX_SEEDS
                || case_slices < 1 || case_slices > MAX_SLICES) begin
            fail($sformatf("case %s: sizes out of range (%0d hits, %0d slices, %0d seeds)",
                           name, case_hits, case_slices, case_seeds));
            stop_request = 1'b1;
            case_hits = 0;
            return;
        end
        if ((case_hits < MAX_HITS && hit_mem[case_hits] != '1) || !hit_mem[case_hits-1][47]) begin
            fail({"case ", name, ": hit file does not hold the meta's word count"});
            stop_request = 1'b1;
        end
        if ((case_seeds > 0 && seed_mem[case_seeds-1] == '1)
                || (case_seeds < MAX_SEEDS && seed_mem[case_seeds] != '1)) begin
            fail({"case ", name, ": seed file does not hold the meta's seed count"});
            stop_request = 1'b1;
        end
        lasts = 0;
        for (int i = 0; i < case_hits; i++) lasts += hit_mem[i][47];
        if (lasts != case_slices) begin
            fail($sformatf("case %s: %0d last flags for %0d slices", name, lasts, case_slices));
            stop_request = 1'b1;
        end
        $display("case %s: %0d hits, %0d slices, %0d seeds", name, case_hits, case_slices, case_seeds);
    endtask

    function automatic string seed_text(input logic [63:0] word);
        return $sformatf("%h (row %0d bank %0d addr %0d len %0d x %0d t %0d pad slope %0d time slope %0d)",
                         word, word[63:59], word[58:57], word[56:49], word[48:43],
                         $signed(word[42:34]), word[33:24], $signed(word[23:12]), $signed(word[11:0]));
    endfunction

    // =======================================================================
    //  Core clock monitors
    // =======================================================================

    int unsigned clk_cycle = '0;
    int          core_resets = '0;
    bit          work_pending = '0;
    int          stuck_cycles = '0;

    bit          seed_expecting = '0;
    int          seed_expected = '0;
    int          seed_received = '0;
    int unsigned seed_cycle_first = '0;
    int unsigned seed_cycle_last = '0;
    bit          seed_waiting = '0;
    logic [63:0] seed_waiting_data = '0;
    int          seeds_total = '0;

    always @(posedge clk) clk_cycle <= clk_cycle + 1;

    always @(negedge rst_n) begin
        if (checks_on) begin
            core_resets++;
            seed_expecting = 1'b0;
            seed_waiting = 1'b0;
        end
    end

    task automatic take_seed();
        seeds_total++;
        if (!seed_expecting) begin
            fail({"seed accepted while none is expected: ", seed_text(seed_data)});
        end else if (seed_received >= seed_expected) begin
            fail($sformatf("case %s: seed %0d beyond the %0d expected: %s",
                           case_name, seed_received, seed_expected, seed_text(seed_data)));
        end else begin
            if (seed_data != seed_mem[seed_received])
                fail($sformatf("case %s: seed %0d\n    got      %s\n    expected %s", case_name,
                               seed_received, seed_text(seed_data), seed_text(seed_mem[seed_received])));
            if (seed_received == 0) seed_cycle_first = clk_cycle;
            seed_cycle_last = clk_cycle;
            seed_received++;
        end
    endtask

    // Seeds, and the outputs that must stay low in reset
    always @(posedge clk) begin
        if (checks_on) begin
            if (!rst_n) begin
                // an edge at the very instant of the assertion still shows the old outputs
                if ($realtime > core_asserted_at) begin
                    if (hit_ready)  fail("hit_ready high while rst_n is asserted");
                    if (seed_valid) fail("seed_valid high while rst_n is asserted");
                end
                seed_waiting = 1'b0;
            end else begin
                if (seed_waiting && (!seed_valid || seed_data != seed_waiting_data))
                    fail($sformatf("seed withdrawn or changed before acceptance: was %h, now valid %0d data %h",
                                   seed_waiting_data, seed_valid, seed_data));
                if (seed_valid && seed_ready) take_seed();
                seed_waiting = seed_valid && !seed_ready;
                seed_waiting_data = seed_data;
            end
        end
    end

    // No progress while the bench offers hits or takes seeds
    always @(posedge clk) begin
        if ((hit_valid && hit_ready) || (seed_valid && seed_ready) || !work_pending || !rst_n) begin
            stuck_cycles = 0;
        end else if (seed_ready) begin
            stuck_cycles++;
            if (stuck_cycles == STUCK_LIMIT) begin
                fail($sformatf("case %s: no hit or seed transfer for %0d cycles (%0d of %0d seeds)",
                               case_name, STUCK_LIMIT, seed_received, seed_expected));
                stop_request = 1'b1;
            end
        end
    end

    // =======================================================================
    //  Seed ready driver
    // =======================================================================

    int ready_mode = READY_HIGH;
    int ready_hold = '0;

    always @(posedge clk) begin
        #(SKEW);
        if (random_phase) begin
            seed_ready = next_random() & 1;
        end else if (ready_hold > 0) begin
            ready_hold--;
            seed_ready = 1'b0;
        end else begin
            case (ready_mode)
                READY_HIGH:   seed_ready = 1'b1;
                READY_LOW:    seed_ready = 1'b0;
                READY_RANDOM: seed_ready = pick(3) != 0;
                default: begin
                    if (pick(2000) == 0) ready_hold = 200 + pick(3000);
                    seed_ready = pick(4) != 0;
                end
            endcase
        end
    end

    // =======================================================================
    //  Hit feed
    // =======================================================================

    bit          feed_abort = '0;
    bit          hold_last = '0;
    int          hits_accepted = '0;
    int          slice_now = '0;
    int          slice_hits = '0;
    int unsigned slice_first_cycle [0:MAX_SLICES-1] = '{default: '0};
    int unsigned slice_last_cycle  [0:MAX_SLICES-1] = '{default: '0};
    int          slice_seeds_before [0:MAX_SLICES-1] = '{default: '0};
    int          slice_seed_count [0:MAX_SLICES-1] = '{default: '0};
    int unsigned slice_seed_last [0:MAX_SLICES-1] = '{default: '0};
    int          slice_base = '0;

    always @(posedge clk) begin
        #(SKEW);
        if (random_phase) begin
            hit_valid = next_random() & 1;
            hit_data  = random_word();
        end
    end

    task automatic note_hit(input int index);
        if (slice_hits == 0) begin
            slice_first_cycle[slice_now] = clk_cycle;
            slice_seeds_before[slice_now] = seed_received;
        end
        slice_hits++;
        hits_accepted++;
        if (hit_mem[index][47]) begin
            slice_last_cycle[slice_now] = clk_cycle;
            slice_now++;
            slice_hits = 0;
        end
    endtask

    // Called at a clk edge, and returns a little after one
    task automatic feed_hits(input int gap_mode, input int options);
        int index;
        int slice_start;
        index = 0;
        slice_start = 0;
        #(SKEW);
        while (index < case_hits && !feed_abort) begin
            if (gap_mode == GAPS_RANDOM && pick(5) == 0) begin
                hit_valid = 1'b0;
                hit_data  = random_word();
                repeat (1 + pick(pick(8) == 0 ? 40 : 4)) @(posedge clk);
                #(SKEW);
            end
            if (hit_mem[index][47] && hold_last) begin
                hit_valid = 1'b0;
                while (hold_last && !feed_abort) @(posedge clk);
                #(SKEW);
            end
            hit_valid = 1'b1;
            hit_data  = hit_mem[index];
            do @(posedge clk); while (!hit_ready && !feed_abort);
            if (feed_abort) break;
            note_hit(index);
            #(SKEW);
            if (hit_mem[index][47] && (options & OPT_BY_SLICE) != 0) begin
                hit_valid = 1'b0;
                hit_data  = random_word();
                wait_slices(slice_base + slice_now);
                @(posedge clk);
                slice_seed_count[slice_now-1] = seed_received - slice_seeds_before[slice_now-1];
                slice_seed_last[slice_now-1] = seed_cycle_last;
                if ((options & OPT_BINS) != 0)
                    check_bins(slice_start, index, slice_seeds_before[slice_now-1], slice_seed_count[slice_now-1]);
                @(posedge clk);
                #(SKEW);
            end
            if (hit_mem[index][47]) slice_start = index + 1;
            index++;
        end
        #(SKEW);
        hit_valid = 1'b0;
        hit_data  = random_word();
    endtask

    // =======================================================================
    //  Register port master
    // =======================================================================

    int    reg_tickets = '0;
    int    reg_serving = '0;
    bit    reg_abandon = '0;
    real   reg_ack_time = 0.0;
    event  reg_request_raised;
    int    reg_transfers = '0;

    always @(posedge sc_clk) begin
        #(SKEW);
        if (random_phase) begin
            sc_req   = next_random() & 1;
            sc_write = next_random() & 1;
            sc_addr  = next_random();
            sc_wdata = next_random();
        end
    end

    // The master is reset with the register port, so an open request is
    // dropped at once. Address, data and direction are held until the
    // reset ends, as a master register would hold them.
    always @(negedge sc_rst_n) begin
        sc_req = 1'b0;
        reg_abandon = 1'b1;
    end

    bit          request_write = '0;
    logic [7:0]  request_index = '0;
    logic [31:0] request_data = '0;
    logic [31:0] request_result = '0;
    int          request_outcome = '0;
    bit          request_open = '0;

    // One process drives every transfer, and clients are served in order
    initial begin : register_master
        int cycles;
        forever begin
            wait (request_open);
            request_result = '0;
            cycles = 0;
            do begin
                @(posedge sc_clk);
                cycles++;
            end while ((!sc_rst_n || sc_ack) && cycles < REG_TIMEOUT);
            #(SKEW);
            reg_abandon = 1'b0;
            sc_write = request_write;
            sc_addr  = request_index;
            sc_wdata = request_data;
            sc_req   = 1'b1;
            -> reg_request_raised;
            request_outcome = XFER_TIMEOUT;
            for (cycles = 0; cycles < REG_TIMEOUT; cycles++) begin
                @(posedge sc_clk);
                if (reg_abandon) begin
                    request_outcome = XFER_ABANDONED;
                    break;
                end
                if (sc_ack) begin
                    request_result = sc_rdata;
                    reg_ack_time = $realtime;
                    request_outcome = XFER_DONE;
                    break;
                end
            end
            if (request_outcome == XFER_TIMEOUT)
                fail($sformatf("register %s of index %h: no sc_ack in %0d sc_clk cycles",
                               request_write ? "write" : "read", request_index, REG_TIMEOUT));
            #(SKEW);
            sc_req = 1'b0;
            if (request_outcome == XFER_ABANDONED) begin
                while (!sc_rst_n) @(posedge sc_clk);
            end else if (request_outcome == XFER_DONE) begin
                for (cycles = 0; cycles < REG_TIMEOUT; cycles++) begin
                    @(posedge sc_clk);
                    if (!sc_ack || reg_abandon) break;
                end
                if (cycles == REG_TIMEOUT) fail($sformatf("register index %h: sc_ack stays high", request_index));
            end
            #(SKEW);
            sc_write = next_random() & 1;
            sc_addr  = next_random();
            sc_wdata = next_random();
            reg_transfers++;
            request_open = 1'b0;
        end
    end

    task automatic reg_transfer(input bit write, input logic [7:0] index, input logic [31:0] data,
                                output logic [31:0] read_data, output int outcome);
        int ticket;
        ticket = reg_tickets++;
        while (reg_serving != ticket) @(posedge sc_clk);
        request_write = write;
        request_index = index;
        request_data = data;
        request_open = 1'b1;
        wait (!request_open);
        read_data = request_result;
        outcome = request_outcome;
        reg_serving++;
    endtask

    task automatic reg_write(input logic [7:0] index, input logic [31:0] value);
        logic [31:0] ignored;
        int outcome;
        reg_transfer(1'b1, index, value, ignored, outcome);
        if (outcome != XFER_DONE) fail($sformatf("write of register %h not completed", index));
    endtask

    task automatic reg_read(input logic [7:0] index, output logic [31:0] value);
        int outcome;
        reg_transfer(1'b0, index, '0, value, outcome);
        if (outcome != XFER_DONE) fail($sformatf("read of register %h not completed", index));
    endtask

    task automatic reg_expect(input logic [7:0] index, input logic [31:0] expected, input string what);
        logic [31:0] value;
        reg_read(index, value);
        if (value != expected)
            fail($sformatf("%s: register %h reads %h, expected %h", what, index, value, expected));
    endtask

    function automatic logic [31:0] reset_value(input logic [7:0] index);
        case (index)
            REG_ID:          return ID_VALUE;
            REG_PAD_WINDOW:  return 32'd8;
            REG_TIME_WINDOW: return 32'd16;
            REG_PASS_COUNT:  return 32'd4;
            REG_MIN_LENGTH:  return 32'd4;
            default:         return 32'd0;
        endcase
    endfunction

    function automatic logic [31:0] written_value(input logic [7:0] index, input logic [31:0] value);
        case (index)
            REG_PAD_WINDOW:  return value & 32'hFF;
            REG_TIME_WINDOW: return value & 32'h3FF;
            REG_PASS_COUNT:  return value == 0 ? 32'd1 : (value > 4 ? 32'd4 : value);
            REG_MIN_LENGTH:  return value < 4 ? 32'd4 : (value > 32 ? 32'd32 : value);
            REG_BIN_ADDR:    return value & 32'hFF;
            default:         return 32'd0;
        endcase
    endfunction

    // =======================================================================
    //  Register handshake checker
    // =======================================================================

    bit          sc_history = '0;
    logic        sc_last_req = '0;
    logic        sc_last_ack = '0;
    logic [31:0] sc_last_rdata = '0;
    int          core_low_edges = '0;
    int          core_recent = '0;

    always @(posedge sc_clk) begin
        if (checks_on) begin
            core_low_edges = rst_n ? 0 : core_low_edges + 1;
            if (!rst_n) core_recent = 4;
            else if (core_recent > 0) core_recent--;

            // An acknowledge may still leave the synchronizer in the first
            // three sc_clk edges of rst_n, before the synchronized reset clears it.
            if (!sc_rst_n && sc_ack && $realtime > slow_asserted_at)
                fail("sc_ack high while sc_rst_n is asserted");
            else if (core_low_edges > 3 && sc_ack)
                fail("sc_ack high while rst_n is asserted");

            if (sc_history && sc_rst_n) begin
                if (!sc_last_ack && sc_ack && !(sc_req && sc_last_req))
                    fail($sformatf("sc_ack rose without sc_req (req %0d, before %0d)", sc_req, sc_last_req));
                if (sc_last_ack && !sc_ack && sc_last_req && sc_req && core_recent == 0)
                    fail("sc_ack fell while sc_req was still high");
                if (sc_last_ack && sc_ack && sc_rdata != sc_last_rdata)
                    fail($sformatf("sc_rdata changed from %h to %h while sc_ack was high",
                                   sc_last_rdata, sc_rdata));
            end
            sc_history = sc_rst_n;
            sc_last_req = sc_req;
            sc_last_ack = sc_ack;
            sc_last_rdata = sc_rdata;
        end
    end

    // =======================================================================
    //  Pass-through driver and checker
    // =======================================================================

    bit           raw_bursts = '0;
    int           raw_left = '0;
    int           raw_gap = '0;
    int           raw_length_index = '0;
    int           raw_words_in = '0;
    int           raw_words_checked = '0;
    int           raw_bursts_sent [0:2] = '{default: '0};
    logic [128:0] raw_stage [0:1] = '{default: '0};
    int           link_quiet = '0;
    bit           link_fell = '0;
    bit           raw_follow = '0;
    int           raw_idle_checked = '0;

    always @(posedge link_clk) begin
        #(SKEW);
        if (random_phase) begin
            raw_in_valid = next_random() & 1;
            raw_in_data  = random_word();
        end else if (raw_bursts && raw_left > 0) begin
            raw_in_valid = 1'b1;
            raw_in_data  = random_word();
            raw_left--;
            raw_words_in++;
        end else if (raw_bursts && raw_gap == 0) begin
            raw_length_index = (raw_length_index + 1) % 3;
            raw_bursts_sent[raw_length_index]++;
            raw_left = (1 << raw_length_index) - 1;
            raw_gap = 1 + pick(3);
            raw_in_valid = 1'b1;
            raw_in_data  = random_word();
            raw_words_in++;
        end else begin
            if (raw_gap > 0) raw_gap--;
            raw_in_valid = 1'b0;
            raw_in_data  = random_word();
        end
    end

    always @(negedge link_rst_n) link_fell = 1'b1;

    // A word offered at edge k leaves at edge k+2. Around a link reset a
    // word may be lost, but never altered or invented.
    always @(posedge link_clk) begin
        if (checks_on) begin
            if (!link_rst_n) begin
                if (raw_out_valid && $realtime > link_asserted_at)
                    fail("raw_out_valid high while link_rst_n is asserted");
            end else if (link_quiet > 0) begin
                if (raw_out_valid && !(raw_stage[1][128] && raw_out_data == raw_stage[1][127:0]))
                    fail($sformatf("pass-through word %h invented or altered after a link reset", raw_out_data));
            end else if (raw_out_valid != raw_stage[1][128]) begin
                fail($sformatf("raw_out_valid %0d, input two link_clk cycles earlier had valid %0d",
                               raw_out_valid, raw_stage[1][128]));
            end else if (raw_out_valid) begin
                raw_words_checked++;
                if (raw_out_data != raw_stage[1][127:0])
                    fail($sformatf("pass-through word %h, expected %h", raw_out_data, raw_stage[1][127:0]));
            end else if (raw_follow) begin
                // test mode opens both stage gates, so the data follows the input with valid low too
                raw_idle_checked++;
                if (raw_out_data != raw_stage[1][127:0])
                    fail($sformatf("test mode: pass-through data %h with valid low, expected %h",
                                   raw_out_data, raw_stage[1][127:0]));
            end
            if (!link_rst_n || link_fell) link_quiet = 5;
            else if (link_quiet > 0) link_quiet--;
            link_fell = 1'b0;
        end
        raw_stage[1] = raw_stage[0];
        raw_stage[0] = {raw_in_valid, raw_in_data};
    end

    task automatic report_traffic();
        if (raw_words_in > 0)
            $display("pass-through: %0d words offered, %0d compared, bursts of 1/2/4 words: %0d/%0d/%0d",
                     raw_words_in, raw_words_checked, raw_bursts_sent[0], raw_bursts_sent[1],
                     raw_bursts_sent[2]);
        $display("traffic: %0d hits accepted, %0d seeds accepted, %0d register transfers, %0d core resets",
                 hits_accepted, seeds_total, reg_transfers, core_resets);
    endtask

    // =======================================================================
    //  Resets
    // =======================================================================

    task automatic idle_inputs();
        random_phase = 1'b0;
        hit_valid = 1'b0;
        sc_req = 1'b0;
        raw_in_valid = 1'b0;
    endtask

    // Asserted at the current time, which callers keep off the clock edges
    task automatic pulse_reset(input bit core, input bit slow, input bit link);
        if (core) begin
            rst_n = 1'b0;
            core_asserted_at = $realtime;
        end
        if (slow) begin
            sc_rst_n = 1'b0;
            slow_asserted_at = $realtime;
        end
        if (link) begin
            link_rst_n = 1'b0;
            link_asserted_at = $realtime;
        end
        if (core || slow) #(CORE_RESET_NS);
        else #(LINK_RESET_NS);
        if (core) core_released_at = $realtime;
        rst_n = 1'b1;
        sc_rst_n = 1'b1;
        link_rst_n = 1'b1;
    endtask

    task automatic reset_all();
        #(0.37 + 0.011 * pick(900));
        idle_inputs();
        checks_on = 1'b1;
        sc_history = 1'b0;
        pulse_reset(1'b1, 1'b1, 1'b1);
    endtask

    task automatic random_start();
        real span;
        random_phase = 1'b1;
        span = 20.0 + pick(380);
        for (int step = 0; step < 8; step++) begin
            #(span / 8.0);
            rst_n = next_random() & 1;
            sc_rst_n = next_random() & 1;
            link_rst_n = next_random() & 1;
        end
        rst_n = 1'b1;
        sc_rst_n = 1'b1;
        link_rst_n = 1'b1;
        #(1.0 + pick(20));
        reset_all();
    endtask

    task automatic settle(input int cycles);
        repeat (cycles) @(posedge clk);
    endtask

    // =======================================================================
    //  Case runner
    // =======================================================================

    bit   case_done = '0;
    logic [31:0] counters_expected [0:5] = '{default: '0};

    task automatic configure_case();
        reg_write(REG_PAD_WINDOW, meta[0]);
        reg_write(REG_TIME_WINDOW, meta[1]);
        reg_write(REG_PASS_COUNT, meta[2]);
        reg_write(REG_MIN_LENGTH, meta[3]);
        reg_expect(REG_PAD_WINDOW, meta[0] & 32'hFF, "PAD_WINDOW read back");
        reg_expect(REG_TIME_WINDOW, meta[1] & 32'h3FF, "TIME_WINDOW read back");
        reg_expect(REG_PASS_COUNT, meta[14], "PASS_COUNT read back");
        reg_expect(REG_MIN_LENGTH, meta[15], "MIN_LENGTH read back");
    endtask

    task automatic wait_slices(input int target);
        logic [31:0] value;
        int polls;
        for (polls = 0; polls < 2000; polls++) begin
            reg_read(REG_SLICE_COUNT, value);
            if (value >= target) break;
        end
        if (value != target)
            fail($sformatf("case %s: SLICE_COUNT reads %0d, expected %0d", case_name, value, target));
    endtask

    task automatic check_counters();
        logic [31:0] value;
        string names [0:5];
        names = '{"HIT_COUNT", "DROP_COUNT", "OVER_COUNT", "LINK_COUNT", "SEED_COUNT", "SLICE_COUNT"};
        for (int i = 0; i < 6; i++) begin
            reg_read(REG_HIT_COUNT + i, value);
            if (value != counters_expected[i])
                fail($sformatf("case %s: %s reads %0d, expected %0d", case_name, names[i], value,
                               counters_expected[i]));
        end
    endtask

    // Phases seen while a slice runs must follow load, evolve, sweep, fit
    task automatic poll_status();
        logic [31:0] value;
        int last_phase;
        bit seen [0:3];
        last_phase = 0;
        seen = '{1'b0, 1'b0, 1'b0, 1'b0};
        while (hits_accepted == 0 && !case_done) @(posedge clk);
        while (!case_done) begin
            reg_read(REG_STATUS, value);
            if (case_done) break;
            if (value[1:0] != 0 && !value[3])
                fail($sformatf("STATUS %h: phase %0d without slice in progress", value, value[1:0]));
            if (value[1:0] < last_phase && value[1:0] != 0)
                fail($sformatf("STATUS phase went from %0d back to %0d", last_phase, value[1:0]));
            if (last_phase == 0 && value[1:0] > 1)
                fail($sformatf("STATUS phase went from load to %0d without evolve", value[1:0]));
            seen[value[1:0]] = 1'b1;
            last_phase = value[1:0];
        end
        if (!seen[1] || !seen[3])
            fail($sformatf("STATUS polling saw phases load %0d evolve %0d sweep %0d fit %0d",
                           seen[0], seen[1], seen[2], seen[3]));
    endtask

    // Bin directory of a finished slice, with its start list over the
    // first entries
    task automatic check_bins(input int first, input int last, input int first_seed, input int seeds);
        logic [15:0] expected [0:255];
        logic [31:0] value;
        int fill [0:3];
        int row, pad, last_row, last_pad, bank;
        bit in_order_seen;
        bit pending;

        pending = work_pending;
        work_pending = 1'b0;
        for (int a = 0; a < 256; a++) expected[a] = 16'hFF00;
        fill = '{0, 0, 0, 0};
        in_order_seen = 1'b0;
        last_row = 0;
        last_pad = 0;
        for (int i = first; i <= last; i++) begin
            row = hit_mem[i][46:42];
            pad = hit_mem[i][41:34];
            bank = row % 4;

            // an out-of-order hit is dropped, and a hit dropped on a full bank still counts as in order
            if (in_order_seen && (row < last_row || (row == last_row && pad < last_pad)))
                continue;
            in_order_seen = 1'b1;
            last_row = row;
            last_pad = pad;
            if (fill[bank] == 256)
                continue;
            if (expected[row * 8 + pad / 32] == 16'hFF00)
                expected[row * 8 + pad / 32][15:8] = fill[bank];
            expected[row * 8 + pad / 32][7:0] = fill[bank];
            fill[bank]++;
        end
        for (int s = 0; s < seeds; s++)
            expected[s] = {seed_mem[first_seed + s][48:43], seed_mem[first_seed + s][58:57],
                           seed_mem[first_seed + s][56:49]};

        reg_read(REG_STATUS, value);
        if (value[3:0] != 0) fail($sformatf("STATUS %h after the slice", value));
        for (int a = 0; a < 256; a++) begin
            reg_write(REG_BIN_ADDR, a);
            if (a % 64 == 0) begin
                reg_read(REG_STATUS, value);
                if (!value[4]) fail($sformatf("STATUS %h: BIN_DATA not valid after a BIN_ADDR write", value));
            end
            reg_read(REG_BIN_DATA, value);
            if (value != {16'h0, expected[a]})
                fail($sformatf("case %s slice %0d: BIN_DATA at %0d reads %h, expected %h (%0s)", case_name,
                               slice_now - 1, a, value, expected[a], a < seeds ? "start list" : "bin directory"));
        end
        reg_expect(REG_BIN_ADDR, 32'd255, "BIN_ADDR read back");
        work_pending = pending;
    endtask

    string case_request_name;
    int    case_request_gaps = '0;
    int    case_request_ready = '0;
    int    case_request_options = '0;
    bit    case_open = '0;

    task automatic run_case(input string name, input int gap_mode, input int readiness, input int options);
        case_request_name = name;
        case_request_gaps = gap_mode;
        case_request_ready = readiness;
        case_request_options = options;
        case_open = 1'b1;
        wait (!case_open);
    endtask

    initial begin : case_runner
        forever begin
            wait (case_open);
            play_case(case_request_name, case_request_gaps, case_request_ready, case_request_options);
            case_open = 1'b0;
        end
    end

    task automatic play_case(input string name, input int gap_mode, input int readiness, input int options);
        int unsigned tail;
        int unsigned load;
        logic [31:0] value;

        load_case(name);
        if ((options & OPT_QUICK) != 0) begin
            if (meta[0] != 8 || meta[1] != 16 || meta[14] != 4 || meta[15] != 4) begin
                fail({"case ", name, " cannot start at reset values"});
                stop_request = 1'b1;
            end
        end else begin
            configure_case();
        end

        // The meta counts run from a reset, so a case that follows another
        // one without a reset adds them to the counts found at its start.
        for (int i = 0; i < 6; i++) counters_expected[i] = meta[7 + i];
        if ((options & OPT_QUICK) == 0) begin
            for (int i = 0; i < 6; i++) begin
                reg_read(REG_HIT_COUNT + i, value);
                counters_expected[i] += value;
            end
        end
        slice_base = counters_expected[5] - meta[12];
        seed_expected = case_seeds;
        seed_received = 0;
        seed_cycle_last = 0;
        seed_expecting = 1'b1;
        hits_accepted = 0;
        slice_now = 0;
        slice_hits = 0;
        feed_abort = 1'b0;
        case_done = 1'b0;
        hold_last = (options & OPT_NOISE) != 0;
        ready_mode = readiness;
        if ((options & OPT_LONG_STALL) != 0) ready_hold = 5000;
        work_pending = 1'b1;

        fork
            begin
                if ((options & OPT_QUICK) == 0) @(posedge clk);
                feed_hits(gap_mode, options);
            end
            if ((options & OPT_NOISE) != 0) begin
                while (hits_accepted == 0) @(posedge clk);
                reg_write(REG_PAD_WINDOW, ~meta[0]);
                reg_write(REG_TIME_WINDOW, ~meta[1]);
                reg_write(REG_PASS_COUNT, meta[14] == 1 ? 32'd4 : 32'd1);
                reg_write(REG_MIN_LENGTH, meta[15] == 4 ? 32'd32 : 32'd4);
                reg_write(REG_PAD_WINDOW, meta[0]);
                reg_write(REG_TIME_WINDOW, meta[1]);
                reg_write(REG_PASS_COUNT, meta[2]);
                reg_write(REG_MIN_LENGTH, meta[3]);
                hold_last = 1'b0;
            end
            if ((options & OPT_STATUS) != 0) poll_status();
            begin
                while (seed_received < seed_expected || slice_now < case_slices) @(posedge clk);
                wait_slices(slice_base + case_slices);
                case_done = 1'b1;
            end
        join
        work_pending = 1'b0;

        // nothing more may come out
        for (int i = 0; i < 64; i++) begin
            @(posedge clk);
            if (seed_valid) begin
                fail($sformatf("case %s: seed_valid high after the case's last seed", name));
                break;
            end
        end
        seed_expecting = 1'b0;
        check_counters();
        reg_expect(REG_PASS_COUNT, meta[14], "PASS_COUNT after the case");
        reg_expect(REG_MIN_LENGTH, meta[15], "MIN_LENGTH after the case");

        // cycle figures
        for (int s = 0; s < case_slices; s++) begin
            load = slice_last_cycle[s] - slice_first_cycle[s] + 1;
            if ((options & OPT_BY_SLICE) != 0) begin
                if (slice_seed_count[s] == 0) begin
                    $display("case %s slice %0d: load %0d cycles, no seed", name, s, load);
                    continue;
                end
                tail = slice_seed_last[s] - slice_last_cycle[s] + 1;
            end else if (s == case_slices - 1 && case_seeds > 0 && seed_cycle_last > slice_last_cycle[s]) begin
                tail = seed_cycle_last - slice_last_cycle[s] + 1;
            end else begin
                $display("case %s slice %0d: load %0d cycles", name, s, load);
                continue;
            end
            if ((options & OPT_FIGURES) != 0) begin
                $display("FIGURE slice_cycles %0d", tail);
                $display("FIGURE load_cycles %0d", load);
                if (load > 1024) fail($sformatf("case %s: load took %0d cycles, over 1024", name, load));
            end
            $display("case %s slice %0d: load %0d cycles, last hit to last seed %0d cycles (bound %0d)",
                     name, s, load, tail, meta[13]);
            if ((options & OPT_BOUND) != 0 && meta[13] != 0 && readiness == READY_HIGH && tail > meta[13])
                fail($sformatf("case %s slice %0d: %0d cycles from last hit to last seed, bound %0d",
                               name, s, tail, meta[13]));
        end

        if ((options & OPT_BINS) != 0 && (options & OPT_BY_SLICE) == 0) begin
            if (case_slices == 1) check_bins(0, case_hits - 1, 0, case_seeds);
            else fail({"case ", name, ": the bin index check needs one slice at a time"});
        end
        ready_mode = READY_HIGH;
    endtask

    // =======================================================================
    //  Tests
    // =======================================================================

    task automatic test_workload();
        reset_all();
        settle(20);
        run_case("workload", GAPS_NONE, READY_HIGH, OPT_BOUND | OPT_FIGURES);
    endtask

    // Each case once plain, one slice at a time and bounded, then once back
    // to back with gaps and seed stalls
    task automatic test_case(input string name);
        reset_all();
        run_case(name, GAPS_NONE, READY_HIGH, OPT_BOUND | OPT_BY_SLICE);
        reset_all();
        run_case(name, GAPS_RANDOM, READY_RANDOM, 0);
    endtask

    task automatic test_config();
        reset_all();
        run_case("config_min1", GAPS_NONE, READY_HIGH, OPT_BOUND);
        reset_all();
        run_case("config_min40", GAPS_NONE, READY_HIGH, OPT_BOUND);

        // writes during a slice apply to the next one only
        reset_all();
        run_case("config_min40", GAPS_RANDOM, READY_RANDOM, OPT_NOISE);
        run_case("hazards_p1", GAPS_NONE, READY_RANDOM, OPT_NOISE);
    endtask

    task automatic test_stall();
        reset_all();
        run_case("back_to_back", GAPS_NONE, READY_STALLS, OPT_LONG_STALL);
        reset_all();
        run_case("back_to_back", GAPS_NONE, READY_HIGH, OPT_BOUND);
        reset_all();
        run_case("back_to_back", GAPS_NONE, READY_HIGH, OPT_BOUND | OPT_BY_SLICE);
    endtask

    // Normal reset, then test mode with scan_en low
    task automatic test_testmode();
        logic [31:0] value;

        reset_all();
        settle(10);
        #(0.3 + 0.01 * pick(200));
        scan_en = 1'b0;
        test_mode = 1'b1;
        repeat (3) @(posedge link_clk);
        raw_follow = 1'b1;

        reg_write(REG_PAD_WINDOW, 32'h3C);
        reg_expect(REG_PAD_WINDOW, 32'h3C, "test mode: PAD_WINDOW write");
        reg_expect(REG_ID, ID_VALUE, "test mode: ID");
        reg_write(REG_BIN_ADDR, 32'hC3);
        reg_expect(REG_BIN_ADDR, 32'hC3, "test mode: BIN_ADDR write");

        run_case("edges", GAPS_NONE, READY_HIGH, OPT_BOUND | OPT_BINS);
        run_case("tiny", GAPS_RANDOM, READY_RANDOM, 0);

        raw_follow = 1'b0;
        if (raw_idle_checked < 100)
            fail($sformatf("test mode: only %0d pass-through cycles with valid low compared", raw_idle_checked));
        $display("test mode: %0d pass-through cycles with valid low compared", raw_idle_checked);

        short_resets();
    endtask

    // In test mode rst_n reaches the core unsynchronized, so a pulse can fall
    // between two clk edges. One pulse is placed in each of the cycles before
    // the first seed of a slice, test mode is left two edges later, and the
    // next slice must come out whole.
    task automatic short_resets();
        localparam int SPAN = 40;
        int unsigned lead;
        int unsigned pulse_cycle;

        reset_all();
        run_case("edges", GAPS_NONE, READY_HIGH, 0);
        lead = seed_cycle_first - slice_last_cycle[0];
        if (lead <= SPAN) begin
            fail($sformatf("short resets: first seed %0d cycles after the last hit", lead));
            return;
        end

        for (int offset = 1; offset <= SPAN; offset++) begin
            reset_all();
            load_case("edges");
            configure_case();
            seed_expected = case_seeds;
            seed_received = 0;
            seed_expecting = 1'b1;
            hits_accepted = 0;
            slice_now = 0;
            slice_hits = 0;
            feed_abort = 1'b0;
            hold_last = 1'b0;
            ready_mode = READY_HIGH;
            work_pending = 1'b0;
            @(posedge clk);
            feed_hits(GAPS_NONE, 0);

            pulse_cycle = slice_last_cycle[0] + lead - offset;
            while (clk_cycle < pulse_cycle) @(posedge clk);
            if (seed_received != 0) fail("short resets: seed before the pulse");
            #(1.0);
            rst_n = 1'b0;
            core_asserted_at = $realtime;
            #(2.0);
            rst_n = 1'b1;
            core_released_at = $realtime;
            repeat (2) @(posedge clk);
            #(SKEW);
            test_mode = 1'b0;

            run_case("edges", GAPS_NONE, READY_HIGH, OPT_BOUND);
            #(SKEW);
            test_mode = 1'b1;
        end
        $display("short resets: pulses 1 to %0d cycles before the first seed, %0d cycles after the last hit",
                 SPAN, lead);
    endtask

    task automatic test_registers();
        logic [31:0] value;
        logic [31:0] patterns [0:9];
        logic [31:0] junk;
        logic [7:0]  index;

        // reset values and the unmapped space
        for (int i = 0; i < 256; i++) reg_expect(i, reset_value(i), "value after reset");

        // read-write registers, masks and clamps
        patterns = '{32'h0, 32'h1, 32'h3, 32'h4, 32'h5, 32'h7, 32'h8, 32'h11, 32'h80000004, 32'hFFFFFFFF};
        for (index = REG_PAD_WINDOW; index <= REG_MIN_LENGTH; index++) begin
            foreach (patterns[p]) begin
                reg_write(index, patterns[p]);
                reg_expect(index, written_value(index, patterns[p]), "read back");
            end
            for (int bit_index = 0; bit_index < 32; bit_index++) begin
                reg_write(index, 32'h1 << bit_index);
                reg_expect(index, written_value(index, 32'h1 << bit_index), "walking one");
            end
        end
        for (int v = 0; v <= 70; v++) begin
            reg_write(REG_MIN_LENGTH, v);
            reg_expect(REG_MIN_LENGTH, written_value(REG_MIN_LENGTH, v), "MIN_LENGTH clamp");
        end
        for (int v = 0; v <= 20; v++) begin
            reg_write(REG_PASS_COUNT, v);
            reg_expect(REG_PASS_COUNT, written_value(REG_PASS_COUNT, v), "PASS_COUNT clamp");
        end
        foreach (patterns[p]) begin
            reg_write(REG_BIN_ADDR, patterns[p]);
            reg_expect(REG_BIN_ADDR, patterns[p] & 32'hFF, "BIN_ADDR read back");
        end
        reg_write(REG_PAD_WINDOW, 32'h5A);
        reg_write(REG_TIME_WINDOW, 32'h2A5);
        reg_write(REG_PASS_COUNT, 32'd3);
        reg_write(REG_MIN_LENGTH, 32'd9);
        reg_write(REG_BIN_ADDR, 32'h3C);

        // read-only and unmapped writes are ignored
        for (int i = 0; i < 256; i++) begin
            if (i >= REG_PAD_WINDOW && i <= REG_MIN_LENGTH || i == REG_BIN_ADDR) continue;
            junk = next_random();
            reg_write(i, i == REG_STATUS ? 32'hFFFFFFFF : junk);
        end
        reg_expect(REG_ID, ID_VALUE, "ID after writes");
        reg_expect(REG_PAD_WINDOW, 32'h5A, "PAD_WINDOW after other writes");
        reg_expect(REG_TIME_WINDOW, 32'h2A5, "TIME_WINDOW after other writes");
        reg_expect(REG_PASS_COUNT, 32'd3, "PASS_COUNT after other writes");
        reg_expect(REG_MIN_LENGTH, 32'd9, "MIN_LENGTH after other writes");
        reg_expect(REG_BIN_ADDR, 32'h3C, "BIN_ADDR after other writes");
        reg_read(REG_STATUS, value);
        if (value[3:0] != 0) fail($sformatf("STATUS %h while idle", value));
        for (int i = REG_HIT_COUNT; i < 256; i++) reg_expect(i, 32'h0, "after writes");

        // status phases, counters and the bin index of a workload slice
        run_case("workload", GAPS_NONE, READY_HIGH, OPT_BOUND | OPT_STATUS | OPT_BINS);
        run_case("dense", GAPS_NONE, READY_HIGH, OPT_BY_SLICE | OPT_BINS);
        for (int i = REG_HIT_COUNT; i <= REG_LAST; i++) reg_write(i, 32'h0);
        for (int i = REG_HIT_COUNT; i <= REG_LAST; i++) reg_write(i, 32'hFFFFFFFF);
        check_counters();
        reg_expect(REG_ID, ID_VALUE, "ID after the slice");
        settle(200);
    endtask

    // -----------------------------------------------------------------------
    //  Reset tests
    // -----------------------------------------------------------------------

    task automatic set_config_marks();
        reg_write(REG_PAD_WINDOW, 32'h21);
        reg_write(REG_TIME_WINDOW, 32'h155);
        reg_write(REG_PASS_COUNT, 32'd2);
        reg_write(REG_MIN_LENGTH, 32'd7);
        reg_write(REG_BIN_ADDR, 32'h33);
    endtask

    task automatic expect_config_marks(input string what);
        reg_expect(REG_PAD_WINDOW, 32'h21, what);
        reg_expect(REG_TIME_WINDOW, 32'h155, what);
        reg_expect(REG_PASS_COUNT, 32'd2, what);
        reg_expect(REG_MIN_LENGTH, 32'd7, what);
        reg_expect(REG_BIN_ADDR, 32'h33, what);
    endtask

    task automatic expect_reset_values(input string what, input bit counters);
        for (int i = 0; i <= (counters ? REG_LAST : REG_BIN_ADDR); i++)
            if (i != REG_STATUS) reg_expect(i, reset_value(i), what);
    endtask

    // Register access and first hit in the first cycle after the reset ends
    task automatic first_cycle_access(input bit core);
        fork
            begin
                logic [31:0] value;
                reg_read(REG_ID, value);
                if (value != ID_VALUE) fail($sformatf("first access after reset: ID reads %h", value));
            end
            if (core) begin
                @(posedge clk);
                run_case("hazards_p4", GAPS_NONE, READY_HIGH, OPT_QUICK);
            end
        join
    endtask

    task automatic reset_alone(input bit core, input bit slow, input bit link, input string what);
        logic [31:0] counts [0:5];
        $display("reset test: %s", what);
        set_config_marks();
        for (int i = 0; i < 6; i++) reg_read(REG_HIT_COUNT + i, counts[i]);
        settle(3 + pick(10));
        #(0.1 + 0.01 * pick(700));
        pulse_reset(core, slow, link);
        first_cycle_access(core);
        if (core) begin
            expect_reset_values({what, ": register after the slice"}, 1'b0);
        end else begin
            expect_config_marks({what, ": configuration kept"});
            for (int i = 0; i < 6; i++)
                reg_expect(REG_HIT_COUNT + i, counts[i], {what, ": counter kept"});
        end
    endtask

    // Hits offered, seeds stalled, pass-through bursting and a register
    // transfer open when the reset is asserted
    task automatic reset_in_traffic(input bit core, input bit slow, input bit link, input string what);
        logic [31:0] value;
        int outcome;
        bit feed_finished;
        real acked_at;

        $display("reset in traffic: %s", what);
        reset_all();
        load_case("back_to_back");
        configure_case();
        reg_write(REG_BIN_ADDR, 32'h5A);
        seed_expected = case_seeds;
        seed_received = 0;
        seed_expecting = 1'b1;
        hits_accepted = 0;
        slice_now = 0;
        slice_hits = 0;
        feed_abort = 1'b0;
        hold_last = 1'b0;
        ready_mode = READY_LOW;
        work_pending = 1'b0;
        feed_finished = 1'b0;
        for (int i = 0; i < 6; i++) counters_expected[i] = meta[7 + i];

        fork
            begin
                @(posedge clk);
                feed_hits(GAPS_NONE, 0);
                feed_finished = 1'b1;
            end
        join_none

        // wait for slice 1 to be offered with a seed of slice 0 stalled
        while (slice_now < 1) @(posedge clk);
        for (int i = 0; i < 3000 && !(seed_valid && hit_valid); i++) @(posedge clk);
        settle(100);
        if (!seed_valid || !hit_valid) $display("note: %s taken with seed_valid %0d hit_valid %0d",
                                                what, seed_valid, hit_valid);

        fork
            if (slow) reg_transfer(1'b1, REG_BIN_ADDR, 32'hA5, value, outcome);
            else reg_transfer(1'b0, REG_PAD_WINDOW, 32'h0, value, outcome);
            begin
                @(reg_request_raised);
                repeat (1 + pick(2)) @(posedge sc_clk);
                #(3.0 + pick(15));
                if (core) feed_abort = 1'b1;
                pulse_reset(core, slow, link);
            end
        join
        acked_at = reg_ack_time;

        // a read pending at a core reset is served after it
        if (!slow && outcome == XFER_DONE) begin
            if (core && acked_at > core_released_at) begin
                if (value != 32'd8)
                    fail($sformatf("%s: read served after the reset gives %h, expected 08", what, value));
            end else if (value != meta[0]) begin
                fail($sformatf("%s: read gives %h, expected %h", what, value, meta[0]));
            end
        end

        if (core) begin
            while (!feed_finished) @(posedge clk);
            expect_reset_values({what, ": register after the reset"}, 1'b1);
            ready_mode = READY_RANDOM;
            run_case("back_to_back", GAPS_RANDOM, READY_RANDOM, 0);
        end else begin
            if (slow) begin
                reg_read(REG_BIN_ADDR, value);
                if (value != 32'h5A && value != 32'hA5)
                    fail($sformatf("%s: BIN_ADDR reads %h, neither the old 5a nor the new a5", what, value));
                if (outcome == XFER_DONE && value != 32'hA5)
                    fail($sformatf("%s: acknowledged write left BIN_ADDR at %h", what, value));
            end
            reg_expect(REG_PAD_WINDOW, meta[0], {what, ": configuration kept"});
            work_pending = 1'b1;
            ready_mode = READY_RANDOM;
            while (!feed_finished) @(posedge clk);
            while (seed_received < seed_expected) @(posedge clk);
            wait_slices(case_slices);
            work_pending = 1'b0;
            seed_expecting = 1'b0;
            check_counters();
        end
        ready_mode = READY_HIGH;
    endtask

    // HIT_COUNT at 0xFFFF, its low half full, when rst_n is asserted
    task automatic counter_reset();
        int plays;

        $display("reset test: rst_n with the low half of HIT_COUNT full");
        reset_all();
        load_case("counter_fill");
        plays = 32'hFFFF / meta[7];
        if (meta[5] != 1 || meta[6] != 0 || plays * meta[7] != 32'hFFFF) begin
            fail("case counter_fill: one slice without seeds that divides 0xFFFF expected");
            return;
        end
        configure_case();

        seed_expected = 0;
        seed_received = 0;
        seed_expecting = 1'b1;
        hits_accepted = 0;
        slice_now = 0;
        slice_hits = 0;
        feed_abort = 1'b0;
        hold_last = 1'b0;
        ready_mode = READY_HIGH;
        work_pending = 1'b1;
        @(posedge clk);
        for (int play = 0; play < plays; play++) feed_hits(GAPS_NONE, 0);
        wait_slices(plays);
        work_pending = 1'b0;
        seed_expecting = 1'b0;
        counters_expected = '{32'hFFFF, 32'h0, 32'h0, 32'h0, 32'h0, plays};
        check_counters();

        settle(3 + pick(10));
        #(0.1 + 0.01 * pick(700));
        pulse_reset(1'b1, 1'b0, 1'b0);
        settle(3);
        reg_expect(REG_HIT_COUNT, 32'h0, "HIT_COUNT after the reset");
        run_case("counter_fill", GAPS_NONE, READY_HIGH, OPT_BOUND);
    endtask

    task automatic test_resets();
        first_cycle_access(1'b1);

        reset_alone(1'b1, 1'b0, 1'b0, "rst_n alone");
        reset_alone(1'b0, 1'b1, 1'b0, "sc_rst_n alone");
        reset_alone(1'b0, 1'b0, 1'b1, "link_rst_n alone");
        reset_alone(1'b1, 1'b1, 1'b1, "all resets");

        reset_in_traffic(1'b1, 1'b0, 1'b0, "rst_n alone");
        reset_in_traffic(1'b0, 1'b1, 1'b0, "sc_rst_n alone");
        reset_in_traffic(1'b0, 1'b0, 1'b1, "link_rst_n alone");
        reset_in_traffic(1'b1, 1'b1, 1'b1, "all resets");

        counter_reset();
    endtask

    // Reset asserted in every sc_clk cycle of a write and of a read
    task automatic test_reset_loop();
        logic [31:0] value;
        logic [31:0] pad_after;
        int outcome;
        int span;
        int kind;
        bit core, slow;
        logic [7:0] target;
        logic [31:0] bin_after;
        real asserted;
        real acked_at;
        string what;

        // length of one transfer in sc_clk cycles
        reg_write(REG_PAD_WINDOW, 32'h5A);
        span = 0;
        fork
            reg_read(REG_PAD_WINDOW, value);
            begin
                @(reg_request_raised);
                while (request_open) begin
                    @(posedge sc_clk);
                    span++;
                end
            end
        join
        $display("one register transfer takes %0d sc_clk cycles", span);

        for (kind = 0; kind < 3; kind++) begin
            core = kind != 1;
            slow = kind != 0;
            for (int write = 0; write < 2; write++) begin
                for (int offset = 0; offset <= span + 1; offset++) begin
                    what = $sformatf("%0s during a %0s, sc_clk cycle %0d",
                                     kind == 0 ? "rst_n" : (kind == 1 ? "sc_rst_n" : "all resets"),
                                     write ? "write" : "read", offset);

                    // A write pending at a core reset is served after it, so
                    // it goes to BIN_ADDR there, which no slice depends on.
                    target = (write && kind != 1) ? REG_BIN_ADDR : REG_PAD_WINDOW;
                    reg_write(REG_PAD_WINDOW, 32'h5A);
                    reg_write(REG_TIME_WINDOW, 32'h155);
                    reg_write(REG_BIN_ADDR, 32'h5A);
                    settle(pick(4));

                    fork
                        reg_transfer(write[0], target, 32'hA5, value, outcome);
                        begin
                            @(reg_request_raised);
                            repeat (offset) @(posedge sc_clk);
                            #(0.5 + SC_PERIOD * (0.05 + 0.9 * ((offset * 7 + kind * 3 + write) % 10) / 10.0));
                            asserted = $realtime;
                            pulse_reset(core, slow, kind == 2);
                        end
                    join

                    // outcome of the interrupted transfer
                    acked_at = reg_ack_time;
                    $display("reset loop: %0s: %0s", what,
                             outcome == XFER_ABANDONED ? "transfer abandoned" :
                             acked_at < asserted ? "acknowledged before the reset" :
                             acked_at < core_released_at ? "acknowledged in the reset" : "served after the reset");
                    if (outcome == XFER_TIMEOUT) begin
                        fail({what, ": transfer never completed"});
                    end else if (outcome == XFER_DONE && !write) begin
                        if (core && acked_at > core_released_at && value != 32'd8)
                            fail($sformatf("%s: read acknowledged after the reset gives %h, expected 08", what, value));
                        else if (!(core && acked_at > core_released_at) && value != 32'h5A)
                            fail($sformatf("%s: read gives %h, expected 5a", what, value));
                    end else if (outcome == XFER_DONE && slow && acked_at > asserted) begin
                        fail({what, ": write acknowledged after sc_rst_n was asserted"});
                    end else if (outcome == XFER_ABANDONED && !slow) begin
                        fail({what, ": transfer abandoned without sc_rst_n"});
                    end

                    // access in the first cycle after the reset
                    fork
                        reg_read(REG_PAD_WINDOW, pad_after);
                        if (core) begin
                            @(posedge clk);
                            run_case("hazards_p4", GAPS_NONE, READY_HIGH, OPT_QUICK);
                        end
                    join

                    if (kind == 1) begin
                        reg_expect(REG_HIT_COUNT, meta[7], {what, ": HIT_COUNT kept"});
                        reg_expect(REG_SLICE_COUNT, meta[12], {what, ": SLICE_COUNT kept"});
                        if (pad_after != 32'h5A && pad_after != 32'hA5)
                            fail($sformatf("%s: PAD_WINDOW reads %h, neither old 5a nor new a5", what, pad_after));
                        if (!write && pad_after != 32'h5A)
                            fail($sformatf("%s: a read changed PAD_WINDOW to %h", what, pad_after));
                        if (write && outcome == XFER_DONE && pad_after != 32'hA5)
                            fail($sformatf("%s: acknowledged write left PAD_WINDOW at %h", what, pad_after));
                        reg_expect(REG_TIME_WINDOW, 32'h155, {what, ": TIME_WINDOW kept"});
                        reg_expect(REG_BIN_ADDR, 32'h5A, {what, ": BIN_ADDR kept"});
                    end else begin
                        if (pad_after != 32'h8)
                            fail($sformatf("%s: PAD_WINDOW reads %h after the reset, expected 08", what, pad_after));
                        reg_expect(REG_TIME_WINDOW, 32'd16, {what, ": TIME_WINDOW at reset value"});
                        reg_read(REG_BIN_ADDR, bin_after);
                        if (write && kind == 0 && acked_at > core_released_at) begin
                            if (bin_after != 32'hA5)
                                fail($sformatf("%s: write acknowledged %0.1f ns after the reset left BIN_ADDR at %h",
                                               what, acked_at - core_released_at, bin_after));
                        end else if (bin_after != 32'h0) begin
                            fail($sformatf("%s: BIN_ADDR reads %h after the reset, expected 00", what, bin_after));
                        end
                    end
                end
            end
        end
    endtask

    // =======================================================================
    //  Main sequence
    // =======================================================================

    initial begin : watchdog
        #1;
        #(timeout_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, timeout_us));
        stop_request = 1'b1;
    end

    initial begin : main
        int seed;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("cases=%s", case_dir));
        void'($value$plusargs("period_ns=%f", clk_period));
        void'($value$plusargs("timeout_us=%f", timeout_us));
        if ($value$plusargs("seed=%d", seed)) random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
        if (random_state == 0) random_state = 1;
        $display("test %s, clk %0.3f ns, link_clk %0.3f ns, sc_clk %0.3f ns", test_name, clk_period,
                 LINK_PERIOD, SC_PERIOD);

        clk_phase = 0.25 * clk_period + 0.001 * pick(1000);
        link_phase = 1.3 + 0.001 * pick(3000);
        sc_phase = 2.9 + 0.001 * pick(10000);
        clocks_go = 1'b1;

        // The workload run stays a plain sustained run for the power figure.
        // Every other run starts from random inputs and bursts pass-through words.
        if (test_name != "workload") begin
            random_start();
            raw_bursts = 1'b1;
        end

        case (test_name)
            "workload":   test_workload();
            "uneven": begin
                test_case("uneven");
                test_case("worstcase");
                test_case("stacked_tops");
            end
            "sparse": begin
                test_case("sparse");
                test_case("edges");
            end
            "dense": begin
                test_case("dense");
                reset_all();
                run_case("crowded", GAPS_NONE, READY_HIGH, OPT_BY_SLICE | OPT_BINS);
                reset_all();
                run_case("crowded", GAPS_RANDOM, READY_RANDOM, 0);
            end
            "config":     test_config();
            "passes": begin
                test_case("hazards_p1");
                test_case("hazards_p4");
                test_case("tiny");
            end
            "stall":      test_stall();
            "rowwait":    test_case("rowwait");
            "registers":  test_registers();
            "resets":     test_resets();
            "reset_loop": test_reset_loop();
            "testmode":   test_testmode();
            default: begin
                fail({"unknown test ", test_name});
            end
        endcase
        settle(20);
        stop_request = 1'b1;
    end

endmodule
