// ======================================================================
//  chain_fitter.v    chain walkers, slope fit and seed buffer
// ======================================================================

module chain_fitter (
    input  wire          clk,
    input  wire          rst_n,

    input  wire          start_fit,
    input  wire [8:0]    top_count,

    output reg  [3:0]    hb_en,
    output reg  [31:0]   hb_addr,
    input  wire [127:0]  hb_rdata,

    output reg  [3:0]    lb_rd_en,
    output reg  [31:0]   lb_rd_addr,
    input  wire [127:0]  lb_rd_data,

    output wire          bi_en,
    output wire [7:0]    bi_addr,
    input  wire [15:0]   bi_rdata,

    output reg           seed_valid,
    output reg  [63:0]   seed_data,
    input  wire          seed_ready,

    output reg           walks_done,
    output reg           fit_idle,
    output reg           seed_accepted
);


    reg          walk_active;
    reg  [8:0]   list_total;
    reg  [8:0]   list_next;
    reg  [8:0]   chains_started;
    reg  [8:0]   seeds_left;

    // ------------------------------------------------------------------
    //  Start-list reader
    // ------------------------------------------------------------------
    // Entries alternate between the walkers (even entries to walker 0),
    // and each walker holds one entry ahead of its walk.
    reg          entry_valid   [0:1];
    reg          entry_taken   [0:1];
    reg          entry_pending [0:1];
    reg  [5:0]   entry_length  [0:1];
    reg  [1:0]   entry_bank    [0:1];
    reg  [7:0]   entry_address [0:1];

    reg          list_read_1;
    reg          list_walker_1;
    reg          list_read_2;
    reg          list_walker_2;

    wire         list_walker;
    wire         list_read;

    assign list_walker = list_next[0];
    assign list_read   = walk_active
                       & (list_next < list_total)
                       & ~entry_valid[list_walker]
                       & ~entry_pending[list_walker];

    assign bi_en   = list_read;
    assign bi_addr = list_next[7:0];

    // ------------------------------------------------------------------
    //  Walker state
    // ------------------------------------------------------------------
    reg          slot;
    reg  [5:0]   steps_left   [0:1];
    reg          done         [0:1];
    reg          sum_pending  [0:1];

    // sums of x and t over the walk, and the sums of those sums
    reg  signed [13:0] sum_pad        [0:1];
    reg  signed [17:0] run_pad        [0:1];
    reg         [14:0] sum_time       [0:1];
    reg         [18:0] run_time       [0:1];

    reg  [4:0]   top_row     [0:1];
    reg  [1:0]   top_bank    [0:1];
    reg  [7:0]   top_address [0:1];
    reg  [5:0]   top_length  [0:1];
    reg  [8:0]   top_x       [0:1];
    reg  [9:0]   top_time    [0:1];

    reg          result_valid    [0:1];
    reg  signed [13:0] result_sum_pad  [0:1];
    reg  signed [17:0] result_run_pad  [0:1];
    reg         [14:0] result_sum_time [0:1];
    reg         [18:0] result_run_time [0:1];
    reg  [39:0]  result_top      [0:1];

    // read pipeline, walker reads issued one and two cycles ago
    reg          read_1;
    reg          read_walker_1;
    reg  [1:0]   read_bank_1;
    reg          read_first_1;
    reg          read_last_1;
    reg          read_2;
    reg          read_walker_2;
    reg  [1:0]   read_bank_2;
    reg          read_first_2;
    reg          read_last_2;

    // ------------------------------------------------------------------
    //  Fit stage state
    // ------------------------------------------------------------------
    reg          fit_busy;
    reg          fit_walker;
    reg  [1:0]   fit_op;
    reg  [2:0]   chains_in_fit;

    // ------------------------------------------------------------------
    //  Walker issue
    // ------------------------------------------------------------------
    // A walker may start a chain only if its accumulators will be free
    // before the first word of the new chain arrives, two cycles on.
    wire [1:0]   next_bank;
    wire [7:0]   next_address;
    wire         continuing;
    wire         chain_open;
    wire         free_soon;
    wire         can_start;
    wire         walker_issue;
    wire [1:0]   issue_bank;
    wire [7:0]   issue_address;
    wire         issue_last;

    assign next_bank     = read_bank_2 - 2'd1;
    assign next_address  = lb_rd_data[read_bank_2*32 + 14 +: 8];
    assign continuing    = (steps_left[slot] != 6'd0);
    assign chain_open    = done[slot] | (read_2 & (read_walker_2 == slot));
    assign free_soon     = ~result_valid[slot] | (fit_busy & (fit_walker == slot) & (fit_op != 2'd0));
    assign can_start     = walk_active
                         & ~continuing
                         & entry_valid[slot]
                         & ~entry_taken[slot]
                         & (~chain_open | free_soon);
    assign walker_issue  = continuing | can_start;
    assign issue_bank    = continuing ? next_bank : entry_bank[slot];
    assign issue_address = continuing ? next_address : entry_address[slot];
    assign issue_last    = continuing ? (steps_left[slot] == 6'd1) : (entry_length[slot] == 6'd1);

    always @(*) begin
        for (integer i = 0; i < 4; i = i + 1) begin
            hb_en[i]             = walker_issue & (issue_bank == i[1:0]);
            hb_addr[i*8 +: 8]    = issue_address;
            lb_rd_en[i]          = walker_issue & (issue_bank == i[1:0]);
            lb_rd_addr[i*8 +: 8] = issue_address;
        end
    end

    // ------------------------------------------------------------------
    //  Hit capture
    // ------------------------------------------------------------------
    wire [7:0]   hit_pad;
    wire [9:0]   hit_time;
    wire [4:0]   hit_row;
    wire [7:0]   row_centre;
    wire [8:0]   hit_x;

    assign hit_pad  = hb_rdata[read_bank_2*32 + 24 +: 8];
    assign hit_time = hb_rdata[read_bank_2*32 + 14 +: 10];
    assign hit_row  = hb_rdata[read_bank_2*32 + 1 +: 5];

    row_table u_row_table (
        .row    (hit_row),
        .centre (row_centre)
    );

    assign hit_x = {1'b0, hit_pad} - {1'b0, row_centre};

    reg          capture_valid;
    reg          capture_walker;
    reg          capture_first;
    reg          capture_last;
    reg  [8:0]   capture_x;
    reg  [9:0]   capture_time;
    reg  [4:0]   capture_row;

    // ------------------------------------------------------------------
    //  Result hand-over
    // ------------------------------------------------------------------
    reg          release_now [0:1];
    reg          move_now    [0:1];

    always @(*) begin
        for (integer w = 0; w < 2; w = w + 1) begin
            release_now[w] = fit_busy & (fit_walker == w[0]) & (fit_op == 2'd3);
            move_now[w]    = done[w] & (~result_valid[w] | release_now[w]);
        end
    end

    // ------------------------------------------------------------------
    //  Fit issue
    // ------------------------------------------------------------------
    wire         fit_next;
    wire [2:0]   seed_room;
    wire         fit_start;
    wire [5:0]   fit_length;
    wire [21:0]  slope_factor;
    wire [22:0]  offset_factor;
    reg  [20:0]  multiply_a;
    reg  [23:0]  multiply_b;

    reg  [39:0]  top_queue [0:1];
    reg          top_queue_head;
    reg          top_queue_tail;

    reg  [63:0]  seed_entry [0:3];
    reg  [2:0]   seed_count;

    assign fit_next       = fit_busy ? ~fit_walker : fit_walker;
    assign seed_room      = seed_count + chains_in_fit;
    assign fit_start      = (~fit_busy | (fit_op == 2'd3))
                          & result_valid[fit_next]
                          & (seed_room < 3'd4);
    assign fit_length     = result_top[fit_walker][24:19];

    length_table u_length_table (
        .length        (fit_length),
        .slope_factor  (slope_factor),
        .offset_factor (offset_factor)
    );

    always @(*) begin
        case (fit_op)
            2'd0: begin
                multiply_a = {{3{result_run_pad[fit_walker][17]}}, result_run_pad[fit_walker]};
                multiply_b = {2'd0, slope_factor};
            end
            2'd1: begin
                multiply_a = {{7{result_sum_pad[fit_walker][13]}}, result_sum_pad[fit_walker]};
                multiply_b = {1'b0, offset_factor};
            end
            2'd2: begin
                multiply_a = {2'd0, result_run_time[fit_walker]};
                multiply_b = {2'd0, slope_factor};
            end
            default: begin
                multiply_a = {6'd0, result_sum_time[fit_walker]};
                multiply_b = {1'b0, offset_factor};
            end
        endcase
    end

    wire                product_valid;
    wire signed [44:0]  product;

    shared_multiplier u_shared_multiplier (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (fit_busy),
        .operand_a (multiply_a),
        .operand_b (multiply_b),
        .out_valid (product_valid),
        .product   (product)
    );

    // ------------------------------------------------------------------
    //  Slope rounding and saturation
    // ------------------------------------------------------------------
    // Products of legal chains stay below 2^35, so 38 bits carry the
    // difference exactly.
    localparam [37:0] ROUNDING = 38'd131072;

    reg  [1:0]   product_op;
    reg  [37:0]  product_held;
    // verilator lint_off UNUSEDSIGNAL
    reg  [37:0]  difference;
    // verilator lint_on UNUSEDSIGNAL
    reg          difference_valid;
    reg          difference_time;
    reg  [11:0]  pad_slope;

    wire         in_range;
    wire [11:0]  slope_saturated;
    wire         seed_push;
    wire [63:0]  seed_new;
    wire [39:0]  top_head;

    assign in_range        = (difference[37:29] == {9{difference[29]}});
    assign slope_saturated = in_range ? difference[29:18] : (difference[37] ? 12'h800 : 12'h7FF);
    assign seed_push       = difference_valid & difference_time;
    assign top_head        = top_queue[top_queue_head];
    assign seed_new        = {top_head, pad_slope, slope_saturated};

    // ------------------------------------------------------------------
    //  Seed buffer
    // ------------------------------------------------------------------
    // Entry 0 is the head. It moves to the output stage whenever the skid
    // register is free, so the buffer runs on registered state only.
    reg          skid_valid;
    reg  [63:0]  skid_data;

    wire         buffer_pop;
    reg  [63:0]  entry_if_pop  [0:3];
    reg  [63:0]  entry_if_hold [0:3];

    assign buffer_pop = (seed_count != 3'd0) & ~skid_valid;

    always @(*) begin
        for (integer i = 0; i < 4; i = i + 1) begin
            if (seed_push && (seed_count == i[2:0] + 3'd1)) begin
                entry_if_pop[i] = seed_new;
            end else if (i < 3) begin
                entry_if_pop[i] = seed_entry[(i + 1) % 4];
            end else begin
                entry_if_pop[i] = seed_entry[i];
            end
            if (seed_push && (seed_count == i[2:0])) begin
                entry_if_hold[i] = seed_new;
            end else begin
                entry_if_hold[i] = seed_entry[i];
            end
        end
    end

    // ------------------------------------------------------------------
    //  Output stage
    // ------------------------------------------------------------------
    // seed_ready arrives late in the cycle, so it only picks one of two
    // next values formed ahead for seed_valid and seed_data, and clears
    // the skid register. No other flop sees it. seed_data is reloaded
    // while seed_valid is low, to keep the select a single gate deep.
    wire         valid_if_ready;
    wire         valid_if_stall;
    wire         skid_if_stall;
    wire [63:0]  data_if_ready;
    wire [63:0]  data_if_stall;

    assign valid_if_ready = skid_valid | buffer_pop;
    assign valid_if_stall = seed_valid | buffer_pop;
    assign skid_if_stall  = seed_valid & (skid_valid | buffer_pop);
    assign data_if_ready  = skid_valid ? skid_data : seed_entry[0];
    assign data_if_stall  = seed_valid ? seed_data : data_if_ready;

    // ------------------------------------------------------------------
    //  Slice control
    // ------------------------------------------------------------------
    wire         walks_finished;

    assign walks_finished = walk_active
                          & (chains_started == list_total)
                          & (steps_left[0] == 6'd0)
                          & (steps_left[1] == 6'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            walk_active    <= 1'b0;
            list_total     <= 9'd0;
            list_next      <= 9'd0;
            chains_started <= 9'd0;
            seeds_left     <= 9'd0;
            walks_done     <= 1'b0;
            fit_idle       <= 1'b1;
        end else begin
            walks_done <= 1'b0;

            if (start_fit) begin
                walk_active    <= 1'b1;
                list_total     <= top_count;
                list_next      <= 9'd0;
                chains_started <= 9'd0;
                seeds_left     <= top_count;
                fit_idle       <= (top_count == 9'd0);
            end else begin
                if (list_read) begin
                    list_next <= list_next + 9'd1;
                end
                if (can_start) begin
                    chains_started <= chains_started + 9'd1;
                end
                if (walks_finished) begin
                    walk_active <= 1'b0;
                    walks_done  <= 1'b1;
                end
                if (seed_push) begin
                    seeds_left <= seeds_left - 9'd1;
                    if (seeds_left == 9'd1) begin
                        fit_idle <= 1'b1;
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------
    //  Start-list entries
    // ------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            list_read_1   <= 1'b0;
            list_walker_1 <= 1'b0;
            list_read_2   <= 1'b0;
            list_walker_2 <= 1'b0;
            for (integer w = 0; w < 2; w = w + 1) begin
                entry_valid[w]   <= 1'b0;
                entry_taken[w]   <= 1'b0;
                entry_pending[w] <= 1'b0;
                entry_length[w]  <= 6'd0;
                entry_bank[w]    <= 2'd0;
                entry_address[w] <= 8'd0;
            end
        end else begin
            list_read_1   <= list_read;
            list_walker_1 <= list_walker;
            list_read_2   <= list_read_1;
            list_walker_2 <= list_walker_1;

            if (list_read) begin
                entry_pending[list_walker] <= 1'b1;
            end
            if (list_read_2) begin
                entry_pending[list_walker_2] <= 1'b0;
                entry_valid[list_walker_2]   <= 1'b1;
                entry_length[list_walker_2]  <= bi_rdata[15:10];
                entry_bank[list_walker_2]    <= bi_rdata[9:8];
                entry_address[list_walker_2] <= bi_rdata[7:0];
            end
            if (can_start) begin
                entry_taken[slot] <= 1'b1;
            end
            if (capture_valid && capture_first) begin
                entry_valid[capture_walker] <= 1'b0;
                entry_taken[capture_walker] <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------
    //  Walkers and accumulators
    // ------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot           <= 1'b0;
            read_1         <= 1'b0;
            read_walker_1  <= 1'b0;
            read_bank_1    <= 2'd0;
            read_first_1   <= 1'b0;
            read_last_1    <= 1'b0;
            read_2         <= 1'b0;
            read_walker_2  <= 1'b0;
            read_bank_2    <= 2'd0;
            read_first_2   <= 1'b0;
            read_last_2    <= 1'b0;
            capture_valid  <= 1'b0;
            capture_walker <= 1'b0;
            capture_first  <= 1'b0;
            capture_last   <= 1'b0;
            capture_x      <= 9'd0;
            capture_time   <= 10'd0;
            capture_row    <= 5'd0;
            for (integer w = 0; w < 2; w = w + 1) begin
                steps_left[w]      <= 6'd0;
                done[w]            <= 1'b0;
                sum_pending[w]       <= 1'b0;
                sum_pad[w]         <= 14'sd0;
                run_pad[w]         <= 18'sd0;
                sum_time[w]        <= 15'd0;
                run_time[w]        <= 19'd0;
                top_row[w]         <= 5'd0;
                top_bank[w]        <= 2'd0;
                top_address[w]     <= 8'd0;
                top_length[w]      <= 6'd0;
                top_x[w]           <= 9'd0;
                top_time[w]        <= 10'd0;
                result_valid[w]    <= 1'b0;
                result_sum_pad[w]  <= 14'sd0;
                result_run_pad[w]  <= 18'sd0;
                result_sum_time[w] <= 15'd0;
                result_run_time[w] <= 19'd0;
                result_top[w]      <= 40'd0;
            end
        end else begin
            slot <= start_fit ? 1'b0 : ~slot;

            // issue
            read_1        <= walker_issue;
            read_walker_1 <= slot;
            read_bank_1   <= issue_bank;
            read_first_1  <= ~continuing;
            read_last_1   <= issue_last;
            read_2        <= read_1;
            read_walker_2 <= read_walker_1;
            read_bank_2   <= read_bank_1;
            read_first_2  <= read_first_1;
            read_last_2   <= read_last_1;

            if (continuing) begin
                steps_left[slot] <= steps_left[slot] - 6'd1;
            end else if (can_start) begin
                steps_left[slot] <= entry_length[slot] - 6'd1;
            end

            // capture
            capture_valid  <= read_2;
            capture_walker <= read_walker_2;
            capture_first  <= read_first_2;
            capture_last   <= read_last_2;
            capture_x      <= hit_x;
            capture_time   <= hit_time;
            capture_row    <= hit_row;

            for (integer w = 0; w < 2; w = w + 1) begin
                // running sums, a step every other cycle
                if (sum_pending[w]) begin
                    run_pad[w]  <= run_pad[w] + {{4{sum_pad[w][13]}}, sum_pad[w]};
                    run_time[w] <= run_time[w] + {4'd0, sum_time[w]};
                end
                sum_pending[w] <= capture_valid & (capture_walker == w[0]) & ~capture_last;

                if (capture_valid && (capture_walker == w[0])) begin
                    if (capture_first) begin
                        sum_pad[w]     <= {{5{capture_x[8]}}, capture_x};
                        sum_time[w]    <= {5'd0, capture_time};
                        run_pad[w]     <= 18'sd0;
                        run_time[w]    <= 19'd0;
                        top_row[w]     <= capture_row;
                        top_bank[w]    <= entry_bank[w];
                        top_address[w] <= entry_address[w];
                        top_length[w]  <= entry_length[w];
                        top_x[w]       <= capture_x;
                        top_time[w]    <= capture_time;
                    end else begin
                        sum_pad[w]  <= sum_pad[w] + {{5{capture_x[8]}}, capture_x};
                        sum_time[w] <= sum_time[w] + {5'd0, capture_time};
                    end
                    if (capture_last) begin
                        done[w] <= 1'b1;
                    end
                end

                // hand-over to the fit stage; the last step adds no running
                // sum, so run_pad holds B - S of the chain
                if (release_now[w]) begin
                    result_valid[w] <= 1'b0;
                end
                if (move_now[w]) begin
                    done[w]            <= 1'b0;
                    result_valid[w]    <= 1'b1;
                    result_sum_pad[w]  <= sum_pad[w];
                    result_run_pad[w]  <= run_pad[w];
                    result_sum_time[w] <= sum_time[w];
                    result_run_time[w] <= run_time[w];
                    result_top[w]      <= {top_row[w], top_bank[w], top_address[w], top_length[w], top_x[w], top_time[w]};
                end
            end
        end
    end

    // ------------------------------------------------------------------
    //  Fit sequencing and slopes
    // ------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fit_busy         <= 1'b0;
            fit_walker       <= 1'b0;
            fit_op           <= 2'd0;
            chains_in_fit    <= 3'd0;
            top_queue[0]     <= 40'd0;
            top_queue[1]     <= 40'd0;
            top_queue_head   <= 1'b0;
            top_queue_tail   <= 1'b0;
            product_op       <= 2'd0;
            product_held     <= 38'd0;
            difference       <= 38'd0;
            difference_valid <= 1'b0;
            difference_time  <= 1'b0;
            pad_slope        <= 12'd0;
        end else begin
            if (start_fit) begin
                fit_walker <= 1'b0;
            end else if (fit_start) begin
                fit_busy   <= 1'b1;
                fit_walker <= fit_next;
                fit_op     <= 2'd0;
            end else if (fit_busy) begin
                fit_op <= fit_op + 2'd1;
                if (fit_op == 2'd3) begin
                    fit_busy   <= 1'b0;
                    fit_walker <= ~fit_walker;
                end
            end

            chains_in_fit <= chains_in_fit + {2'd0, fit_start} - {2'd0, seed_push};

            // the top fields leave with the last multiply, four cycles before
            // the seed, so two entries cover chains four cycles apart
            if (fit_busy && (fit_op == 2'd3)) begin
                top_queue[top_queue_tail] <= result_top[fit_walker];
                top_queue_tail            <= ~top_queue_tail;
            end
            if (seed_push) begin
                top_queue_head <= ~top_queue_head;
            end

            // products arrive in issue order, four a chain
            if (product_valid) begin
                product_op <= product_op + 2'd1;
                if (!product_op[0]) begin
                    product_held <= product[37:0];
                end
            end
            difference_valid <= product_valid & product_op[0];
            difference_time  <= product_op[1];
            if (product_valid && product_op[0]) begin
                difference <= product_held - product[37:0] + ROUNDING;
            end
            if (difference_valid && !difference_time) begin
                pad_slope <= slope_saturated;
            end
        end
    end

    // ------------------------------------------------------------------
    //  Seed output
    // ------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seed_count <= 3'd0;
            for (integer i = 0; i < 4; i = i + 1) begin
                seed_entry[i] <= 64'd0;
            end
        end else begin
            for (integer i = 0; i < 4; i = i + 1) begin
                seed_entry[i] <= buffer_pop ? entry_if_pop[i] : entry_if_hold[i];
            end
            seed_count <= seed_count + {2'd0, seed_push} - {2'd0, buffer_pop};
        end
    end

    // output and skid registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seed_valid    <= 1'b0;
            seed_data     <= 64'd0;
            skid_valid    <= 1'b0;
            skid_data     <= 64'd0;
            seed_accepted <= 1'b0;
        end else begin
            seed_valid    <= seed_ready ? valid_if_ready : valid_if_stall;
            seed_data     <= seed_ready ? data_if_ready : data_if_stall;
            skid_valid    <= ~seed_ready & skid_if_stall;
            seed_accepted <= seed_valid & seed_ready;
            if (!skid_valid) begin
                skid_data <= seed_entry[0];
            end
        end
    end

    // ------------------------------------------------------------------
    //  Checks
    // ------------------------------------------------------------------
    // Checks start at the first reset, because simulation begins with
    // random register contents. Synthesis skips the block.
`ifndef SYNTHESIS
    reg          reset_seen;
    reg          checks_on;

    initial begin
        reset_seen = 1'b0;
        checks_on  = 1'b0;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
            checks_on  <= 1'b0;
        end else begin
            checks_on  <= reset_seen;
        end
    end

    always @(posedge clk) begin
        if (checks_on) begin
            if (continuing) begin
                assert (read_2 && (read_walker_2 == slot));
            end
            if (seed_push) begin
                assert ((seed_count != 3'd4) || buffer_pop);
            end
            if (skid_valid) begin
                assert (seed_valid);
            end
            if (product_valid) begin
                assert (product[44:37] == {8{product[37]}});
            end
            if (capture_valid && capture_first) begin
                assert (!done[capture_walker]);
            end
        end
    end
`endif

endmodule
