// ======================================================================
//  link_evolution.v    evolution passes, top sweep and start list
// ======================================================================

module link_evolution (
    input  wire          clk,
    input  wire          rst_n,

    input  wire          start_evolve,
    input  wire [2:0]    cfg_pass_count,
    input  wire [5:0]    cfg_min_length,
    input  wire [287:0]  row_count,
    input  wire [35:0]   bank_fill,

    output reg  [3:0]    lb_wr_en,
    output reg  [31:0]   lb_wr_addr,
    output reg  [127:0]  lb_wr_data,
    output reg  [127:0]  lb_wr_mask,
    output reg  [3:0]    lb_rd_en,
    output reg  [31:0]   lb_rd_addr,
    input  wire [127:0]  lb_rd_data,

    output wire          bi_en,
    output wire          bi_we,
    output wire [7:0]    bi_addr,
    output wire [15:0]   bi_wdata,

    output reg           link_kept,
    output reg           evolve_done,
    output reg           sweep_done,
    output reg  [8:0]    top_count
);

    localparam [2:0] IDLE   = 3'd0;
    localparam [2:0] SEEK   = 3'd1;
    localparam [2:0] FIRST  = 3'd2;
    localparam [2:0] WALK   = 3'd3;
    localparam [2:0] SWEEP  = 3'd4;

    localparam [31:0] COVERED_BIT = 32'h0000_0080;


    reg  [2:0]   mode;
    reg  [2:0]   pass_limit;
    reg  [2:0]   pass_index;
    reg          final_pass;
    reg  [5:0]   min_length;

    // ------------------------------------------------------------------
    //  Next occupied row
    // ------------------------------------------------------------------
    // The next occupied row is held one-hot one step ahead, so empty rows
    // are skipped without an issue slot and no search sits in the issue
    // path. The wrap registers restart a pass without a bubble.
    reg  [4:0]   issue_row;
    reg  [8:0]   issue_left;
    reg          issue_pending;
    reg  [31:0]  bank_pointer;
    reg  [31:0]  next_row_onehot;
    reg  [31:0]  rows_later;
    reg  [4:0]   wrap_row;
    reg  [8:0]   wrap_left;
    reg  [31:0]  wrap_next;
    reg  [31:0]  wrap_later;

    // The loader's row table lies across the die, so the counts are copied
    // here on every edge. They are static from the end of the load to the
    // end of the sweep, and the edge that starts the passes takes them.
    reg  [287:0] counts;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            counts <= 288'd0;
        end else begin
            counts <= row_count;
        end
    end

    reg  [31:0]  occupied_now;
    wire [31:0]  occupied_lowest;
    wire [31:0]  later_lowest;
    reg  [4:0]   next_row;
    reg  [8:0]   next_left;
    wire         next_found;

    always @(*) begin
        for (integer r = 0; r < 32; r = r + 1) begin
            occupied_now[r] = |counts[r*9 +: 9];
        end
    end

    // lowest set bit as x & -x, so that the adder map gives it a prefix tree
    assign occupied_lowest = occupied_now & (~occupied_now + 32'd1);
    assign later_lowest    = rows_later & (~rows_later + 32'd1);
    assign next_found      = |next_row_onehot;

    always @(*) begin
        next_row  = 5'd0;
        next_left = 9'd0;
        for (integer r = 0; r < 32; r = r + 1) begin
            next_row  = next_row | ({5{next_row_onehot[r]}} & r[4:0]);
            next_left = next_left | ({9{next_row_onehot[r]}} & counts[r*9 +: 9]);
        end
    end

    // ------------------------------------------------------------------
    //  Pipeline registers
    // ------------------------------------------------------------------
    reg          stage1_valid;
    reg  [4:0]   stage1_row;
    reg  [7:0]   stage1_address;
    reg          stage1_final;

    reg          stage2_valid;
    reg  [4:0]   stage2_row;
    reg  [7:0]   stage2_address;
    reg          stage2_final;

    reg          stage3_valid;
    reg  [4:0]   stage3_row;
    reg  [7:0]   stage3_address;
    reg          stage3_final;
    reg          stage3_up_valid;
    reg  [7:0]   stage3_up;
    reg          stage3_down_valid;
    reg  [7:0]   stage3_down;
    reg          stage3_collided;

    reg          stage4_valid;
    reg  [4:0]   stage4_row;
    reg  [7:0]   stage4_address;
    reg          stage4_final;
    reg          stage4_up_valid;
    reg  [7:0]   stage4_up;
    reg          stage4_down_valid;
    reg  [7:0]   stage4_down;
    reg          stage4_collided;
    reg          stage4_from_last;
    reg          stage4_from_prior;

    reg          last_write_valid;
    reg  [1:0]   last_write_bank;
    reg  [7:0]   last_write_address;
    reg          last_write_up_valid;
    reg  [7:0]   last_write_up;
    reg  [5:0]   last_write_length;

    reg          prior_write_up_valid;
    reg  [7:0]   prior_write_up;
    reg  [5:0]   prior_write_length;

    // ------------------------------------------------------------------
    //  Stage 4: keep decision and the two writes
    // ------------------------------------------------------------------
    wire [1:0]   own_bank;
    wire [1:0]   below_bank;
    wire         below_up_valid;
    wire [7:0]   below_up;
    wire [5:0]   below_length;
    wire         neighbor_up_valid;
    wire [7:0]   neighbor_up;
    wire [5:0]   neighbor_length;
    wire         points_back;
    wire         trusted;
    wire         keep;
    wire [5:0]   new_length;
    wire [31:0]  own_word_new;

    assign own_bank   = stage4_row[1:0];
    assign below_bank = stage4_row[1:0] - 2'd1;
    assign below_up_valid = lb_rd_data[below_bank*32 + 31];
    assign below_up       = lb_rd_data[below_bank*32 + 23 +: 8];
    assign below_length   = lb_rd_data[below_bank*32 + 8 +: 6];

    assign neighbor_up_valid = stage4_from_last  ? last_write_up_valid :
                               stage4_from_prior ? prior_write_up_valid : below_up_valid;
    assign neighbor_up       = stage4_from_last  ? last_write_up :
                               stage4_from_prior ? prior_write_up : below_up;
    assign neighbor_length   = stage4_from_last  ? last_write_length :
                               stage4_from_prior ? prior_write_length : below_length;

    // A down read that met a covered write is garbage, but that write came
    // from another hit keeping the neighbor, so the link is dropped. A
    // forwarded word is exact and wins over the collision.
    assign trusted      = stage4_from_last | stage4_from_prior | ~stage4_collided;
    assign points_back  = neighbor_up_valid & (neighbor_up == stage4_address);
    assign keep         = stage4_valid & stage4_down_valid & points_back & trusted;
    assign new_length   = keep ? (neighbor_length + 6'd1) : 6'd1;
    assign own_word_new = {stage4_up_valid, stage4_up, keep, stage4_down, new_length, 1'b0, stage4_row, 2'b00};

    always @(*) begin
        for (integer b = 0; b < 4; b = b + 1) begin
            if (own_bank == b[1:0]) begin
                lb_wr_en[b]            = stage4_valid;
                lb_wr_addr[b*8 +: 8]   = stage4_address;
                lb_wr_data[b*32 +: 32] = own_word_new;
                lb_wr_mask[b*32 +: 32] = 32'hFFFF_FFFF;
            end else begin
                lb_wr_en[b]            = keep & (below_bank == b[1:0]);
                lb_wr_addr[b*8 +: 8]   = stage4_down;
                lb_wr_data[b*32 +: 32] = COVERED_BIT;
                lb_wr_mask[b*32 +: 32] = COVERED_BIT;
            end
        end
    end

    // ------------------------------------------------------------------
    //  Stage 2: own word and the down read
    // ------------------------------------------------------------------
    wire         own_up_valid;
    wire [7:0]   own_up;
    wire         own_down_flag;
    wire         own_down_valid;
    wire         down_read;
    wire [1:0]   down_bank;
    wire [7:0]   down_address;
    wire         collided;

    assign own_up_valid   = lb_rd_data[stage2_row[1:0]*32 + 31];
    assign own_up         = lb_rd_data[stage2_row[1:0]*32 + 23 +: 8];
    assign own_down_flag  = lb_rd_data[stage2_row[1:0]*32 + 22];
    assign down_address   = lb_rd_data[stage2_row[1:0]*32 + 14 +: 8];
    assign own_down_valid = own_down_flag & (stage2_row != 5'd0);
    assign down_read      = stage2_valid & own_down_valid;
    assign down_bank      = stage2_row[1:0] - 2'd1;
    assign collided       = down_read & keep & (down_bank == below_bank) & (down_address == stage4_down);

    // ------------------------------------------------------------------
    //  Issue of the own read
    // ------------------------------------------------------------------
    // The own read waits one cycle when the down read of this cycle uses
    // its bank (after skipped rows), or when a write of this cycle hits
    // its address (across a pass boundary of a small slice).
    wire [1:0]   issue_bank;
    wire [7:0]   issue_address;
    wire         port_conflict;
    wire         write_conflict;
    wire         issue_now;

    assign issue_bank     = issue_row[1:0];
    assign issue_address  = bank_pointer[issue_bank*8 +: 8];

    // next read pointer of the issuing bank, by constant slices
    wire [31:0]  bank_pointer_next;

    assign bank_pointer_next[7:0]   = (issue_bank == 2'd0) ? issue_address + 8'd1 : bank_pointer[7:0];
    assign bank_pointer_next[15:8]  = (issue_bank == 2'd1) ? issue_address + 8'd1 : bank_pointer[15:8];
    assign bank_pointer_next[23:16] = (issue_bank == 2'd2) ? issue_address + 8'd1 : bank_pointer[23:16];
    assign bank_pointer_next[31:24] = (issue_bank == 2'd3) ? issue_address + 8'd1 : bank_pointer[31:24];
    assign port_conflict  = down_read & (down_bank == issue_bank);
    assign write_conflict = stage4_valid & (((own_bank == issue_bank) & (stage4_address == issue_address))
                                          | (stage4_down_valid & (below_bank == issue_bank) & (stage4_down == issue_address)));
    assign issue_now      = (mode == WALK) & issue_pending & ~port_conflict & ~write_conflict;

    wire         pipeline_empty;
    wire [3:0]   pass_next;

    assign pipeline_empty = ~(stage1_valid | stage2_valid | stage3_valid | stage4_valid);
    assign pass_next      = {1'b0, pass_index} + 4'd2;

    // ------------------------------------------------------------------
    //  Sweep reads
    // ------------------------------------------------------------------
    reg  [8:0]   sweep_address;
    reg  [8:0]   sweep_end;
    reg          sweep_valid_1;
    reg  [7:0]   sweep_address_1;
    reg          sweep_valid_2;
    reg  [7:0]   sweep_address_2;

    reg  [1:0]   queue_head;
    reg  [1:0]   queue_tail;
    reg  [2:0]   queue_count;
    reg  [3:0]   queue_mask    [0:3];
    reg  [23:0]  queue_length  [0:3];
    reg  [7:0]   queue_address [0:3];

    wire [8:0]   fill_0;
    wire [8:0]   fill_1;
    wire [8:0]   fill_2;
    wire [8:0]   fill_3;
    wire [8:0]   fill_high_01;
    wire [8:0]   fill_high_23;
    wire [8:0]   fill_highest;
    wire [3:0]   in_flight;
    wire         sweep_issue;

    assign fill_0       = bank_fill[8:0];
    assign fill_1       = bank_fill[17:9];
    assign fill_2       = bank_fill[26:18];
    assign fill_3       = bank_fill[35:27];
    assign fill_high_01 = (fill_0 > fill_1) ? fill_0 : fill_1;
    assign fill_high_23 = (fill_2 > fill_3) ? fill_2 : fill_3;
    assign fill_highest = (fill_high_01 > fill_high_23) ? fill_high_01 : fill_high_23;

    assign in_flight   = {1'b0, queue_count} + {3'd0, sweep_valid_1} + {3'd0, sweep_valid_2};
    assign sweep_issue = (mode == SWEEP) & (sweep_address < sweep_end) & (in_flight < 4'd4);

    always @(*) begin
        for (integer b = 0; b < 4; b = b + 1) begin
            if (mode == SWEEP) begin
                lb_rd_en[b]          = sweep_issue & ({1'b0, sweep_address[7:0]} < bank_fill[b*9 +: 9]);
                lb_rd_addr[b*8 +: 8] = sweep_address[7:0];
            end else if (down_read & (down_bank == b[1:0])) begin
                lb_rd_en[b]          = 1'b1;
                lb_rd_addr[b*8 +: 8] = down_address;
            end else begin
                lb_rd_en[b]          = issue_now & (issue_bank == b[1:0]);
                lb_rd_addr[b*8 +: 8] = issue_address;
            end
        end
    end

    // ------------------------------------------------------------------
    //  Top detection
    // ------------------------------------------------------------------
    reg  [3:0]   top_found;
    reg  [23:0]  top_length;

    always @(*) begin
        for (integer b = 0; b < 4; b = b + 1) begin
            top_length[b*6 +: 6] = lb_rd_data[b*32 + 8 +: 6];
            top_found[b]         = sweep_valid_2
                                 & ({1'b0, sweep_address_2} < bank_fill[b*9 +: 9])
                                 & ~lb_rd_data[b*32 + 7]
                                 & (lb_rd_data[b*32 + 8 +: 6] >= min_length);
        end
    end

    // ------------------------------------------------------------------
    //  Start-list writes
    // ------------------------------------------------------------------
    wire [3:0]   head_mask;
    wire [1:0]   head_bank;
    wire [3:0]   head_rest;
    wire [23:0]  head_lengths;
    wire         list_write;
    wire         queue_push;
    wire         queue_pop;

    assign head_mask    = queue_mask[queue_head];
    assign head_lengths = queue_length[queue_head];
    assign head_bank    = head_mask[0] ? 2'd0 :
                          head_mask[1] ? 2'd1 :
                          head_mask[2] ? 2'd2 : 2'd3;
    assign head_rest    = head_mask & ~(4'd1 << head_bank);
    assign list_write   = (queue_count != 3'd0);
    assign queue_push   = |top_found;
    assign queue_pop    = list_write & (head_rest == 4'd0);

    assign bi_en    = list_write;
    assign bi_we    = list_write;
    assign bi_addr  = top_count[7:0];
    assign bi_wdata = {head_lengths[head_bank*6 +: 6], head_bank, queue_address[queue_head]};

    // ------------------------------------------------------------------
    //  Control
    // ------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mode            <= IDLE;
            pass_limit      <= 3'd1;
            pass_index      <= 3'd0;
            final_pass      <= 1'b0;
            min_length      <= 6'd4;
            issue_row       <= 5'd0;
            issue_left      <= 9'd0;
            issue_pending   <= 1'b0;
            bank_pointer    <= 32'd0;
            next_row_onehot <= 32'd0;
            rows_later      <= 32'd0;
            wrap_row        <= 5'd0;
            wrap_left       <= 9'd0;
            wrap_next       <= 32'd0;
            wrap_later      <= 32'd0;
            sweep_address   <= 9'd0;
            sweep_end       <= 9'd0;
            evolve_done     <= 1'b0;
            sweep_done      <= 1'b0;
        end else begin
            evolve_done <= 1'b0;
            sweep_done  <= 1'b0;

            case (mode)
                // lowest occupied row
                SEEK: begin
                    mode            <= FIRST;
                    next_row_onehot <= occupied_lowest;
                    rows_later      <= occupied_now & ~occupied_lowest;
                end

                // step onto it and note the pass start
                FIRST: begin
                    mode            <= WALK;
                    issue_row       <= next_row;
                    issue_left      <= next_left;
                    issue_pending   <= next_found;
                    next_row_onehot <= later_lowest;
                    rows_later      <= rows_later & ~later_lowest;
                    wrap_row        <= next_row;
                    wrap_left       <= next_left;
                    wrap_next       <= later_lowest;
                    wrap_later      <= rows_later & ~later_lowest;
                end

                WALK: begin
                    if (issue_now) begin
                        bank_pointer <= bank_pointer_next;
                        if (issue_left != 9'd1) begin
                            issue_left <= issue_left - 9'd1;
                        end else if (next_found) begin
                            issue_row       <= next_row;
                            issue_left      <= next_left;
                            next_row_onehot <= later_lowest;
                            rows_later      <= rows_later & ~later_lowest;
                        end else if (!final_pass) begin
                            pass_index      <= pass_index + 3'd1;
                            final_pass      <= (pass_next >= {1'b0, pass_limit});
                            issue_row       <= wrap_row;
                            issue_left      <= wrap_left;
                            next_row_onehot <= wrap_next;
                            rows_later      <= wrap_later;
                            bank_pointer    <= 32'd0;
                        end else begin
                            issue_pending <= 1'b0;
                        end
                    end
                    if (!issue_pending && pipeline_empty) begin
                        mode          <= SWEEP;
                        evolve_done   <= 1'b1;
                        sweep_address <= 9'd0;
                        sweep_end     <= fill_highest;
                    end
                end

                SWEEP: begin
                    if (sweep_issue) begin
                        sweep_address <= sweep_address + 9'd1;
                    end
                    if ((sweep_address >= sweep_end) && !sweep_valid_1 && !sweep_valid_2 && (queue_count == 3'd0)) begin
                        mode       <= IDLE;
                        sweep_done <= 1'b1;
                    end
                end

                // idle, and any unused state code
                default: begin
                    mode <= IDLE;
                    if (start_evolve) begin
                        mode         <= SEEK;
                        pass_limit   <= cfg_pass_count;
                        pass_index   <= 3'd0;
                        final_pass   <= (cfg_pass_count <= 3'd1);
                        min_length   <= cfg_min_length;
                        bank_pointer <= 32'd0;
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------
    //  Pipeline and forwarding
    // ------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid         <= 1'b0;
            stage1_row           <= 5'd0;
            stage1_address       <= 8'd0;
            stage1_final         <= 1'b0;
            stage2_valid         <= 1'b0;
            stage2_row           <= 5'd0;
            stage2_address       <= 8'd0;
            stage2_final         <= 1'b0;
            stage3_valid         <= 1'b0;
            stage3_row           <= 5'd0;
            stage3_address       <= 8'd0;
            stage3_final         <= 1'b0;
            stage3_up_valid      <= 1'b0;
            stage3_up            <= 8'd0;
            stage3_down_valid    <= 1'b0;
            stage3_down          <= 8'd0;
            stage3_collided      <= 1'b0;
            stage4_valid         <= 1'b0;
            stage4_row           <= 5'd0;
            stage4_address       <= 8'd0;
            stage4_final         <= 1'b0;
            stage4_up_valid      <= 1'b0;
            stage4_up            <= 8'd0;
            stage4_down_valid    <= 1'b0;
            stage4_down          <= 8'd0;
            stage4_collided      <= 1'b0;
            stage4_from_last     <= 1'b0;
            stage4_from_prior    <= 1'b0;
            last_write_valid     <= 1'b0;
            last_write_bank      <= 2'd0;
            last_write_address   <= 8'd0;
            last_write_up_valid  <= 1'b0;
            last_write_up        <= 8'd0;
            last_write_length    <= 6'd0;
            prior_write_up_valid <= 1'b0;
            prior_write_up       <= 8'd0;
            prior_write_length   <= 6'd0;
            link_kept            <= 1'b0;
        end else begin
            stage1_valid   <= issue_now;
            stage1_row     <= issue_row;
            stage1_address <= issue_address;
            stage1_final   <= final_pass;

            stage2_valid   <= stage1_valid;
            stage2_row     <= stage1_row;
            stage2_address <= stage1_address;
            stage2_final   <= stage1_final;

            stage3_valid      <= stage2_valid;
            stage3_row        <= stage2_row;
            stage3_address    <= stage2_address;
            stage3_final      <= stage2_final;
            stage3_up_valid   <= own_up_valid;
            stage3_up         <= own_up;
            stage3_down_valid <= own_down_valid;
            stage3_down       <= down_address;
            stage3_collided   <= collided;

            // neighbor written in this cycle or in the previous one
            stage4_valid      <= stage3_valid;
            stage4_row        <= stage3_row;
            stage4_address    <= stage3_address;
            stage4_final      <= stage3_final;
            stage4_up_valid   <= stage3_up_valid;
            stage4_up         <= stage3_up;
            stage4_down_valid <= stage3_down_valid;
            stage4_down       <= stage3_down;
            stage4_collided   <= stage3_collided;
            stage4_from_last  <= stage3_down_valid & stage4_valid & (stage3_row[1:0] - 2'd1 == stage4_row[1:0]) & (stage3_down == stage4_address);
            stage4_from_prior <= stage3_down_valid & last_write_valid & (stage3_row[1:0] - 2'd1 == last_write_bank) & (stage3_down == last_write_address);

            last_write_valid    <= stage4_valid;
            last_write_bank     <= own_bank;
            last_write_address  <= stage4_address;
            last_write_up_valid <= stage4_up_valid;
            last_write_up       <= stage4_up;
            last_write_length   <= new_length;

            prior_write_up_valid <= last_write_up_valid;
            prior_write_up       <= last_write_up;
            prior_write_length   <= last_write_length;

            link_kept <= keep & stage4_final;
        end
    end

    // ------------------------------------------------------------------
    //  Sweep pipeline, top queue and start-list count
    // ------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_valid_1   <= 1'b0;
            sweep_address_1 <= 8'd0;
            sweep_valid_2   <= 1'b0;
            sweep_address_2 <= 8'd0;
            queue_head      <= 2'd0;
            queue_tail      <= 2'd0;
            queue_count     <= 3'd0;
            top_count       <= 9'd0;
            for (integer r = 0; r < 4; r = r + 1) begin
                queue_mask[r]    <= 4'd0;
                queue_length[r]  <= 24'd0;
                queue_address[r] <= 8'd0;
            end
        end else begin
            sweep_valid_1   <= sweep_issue;
            sweep_address_1 <= sweep_address[7:0];
            sweep_valid_2   <= sweep_valid_1;
            sweep_address_2 <= sweep_address_1;

            if (list_write) begin
                queue_mask[queue_head] <= head_rest;
                top_count              <= top_count + 9'd1;
            end
            if (queue_pop) begin
                queue_head <= queue_head + 2'd1;
            end
            if (queue_push) begin
                queue_mask[queue_tail]    <= top_found;
                queue_length[queue_tail]  <= top_length;
                queue_address[queue_tail] <= sweep_address_2;
                queue_tail                <= queue_tail + 2'd1;
            end
            queue_count <= queue_count + {2'd0, queue_push} - {2'd0, queue_pop};

            if (mode == SEEK) begin
                top_count <= 9'd0;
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

    // An own read never meets a write of its address, and a down read that
    // meets one is either forwarded or marked as a collision.
    always @(posedge clk) begin
        if (checks_on) begin
            if (issue_now) begin
                assert (!(lb_wr_en[issue_bank] && (lb_wr_addr[issue_bank*8 +: 8] == issue_address)));
            end
            if (down_read && lb_wr_en[down_bank] && (lb_wr_addr[down_bank*8 +: 8] == down_address)) begin
                assert (collided || (own_bank == down_bank));
            end
            if (queue_push) begin
                assert (queue_count != 3'd4 || queue_pop);
            end
            if (mode == SEEK || mode == FIRST || mode == WALK) begin
                assert (counts == row_count);
            end
        end
    end
`endif

endmodule
