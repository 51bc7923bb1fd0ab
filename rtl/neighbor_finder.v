// ======================================================================
//  neighbor_finder.v    row streams, candidate windows, link writes
// ======================================================================

module neighbor_finder #(
    parameter SLOTS = 4
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [5:0]   rows_complete,
    input  wire [287:0] row_count,
    input  wire         load_we,
    input  wire [4:0]   load_row,
    input  wire         slice_loaded,
    input  wire [7:0]   cfg_pad_window,
    input  wire [9:0]   cfg_time_window,

    output reg  [2:0]   fr_en,
    output reg  [14:0]  fr_row,
    output reg  [23:0]  fr_addr,
    input  wire [95:0]  fr_rdata,
    output reg  [5:0]   finder_row_floor,

    output reg  [3:0]   lb_wr_en,
    output wire [31:0]  lb_wr_addr,
    output wire [127:0] lb_wr_data,
    output wire [127:0] lb_wr_mask,

    output reg          over_slot,
    output reg          finder_done
);

    // roles: 0 down (row c-1), 1 center (row c), 2 up (row c+1)
    // sides: 0 down, 1 up
    localparam CENTER_DEPTH = 14;
    localparam SIDE_DEPTH   = 14;
    localparam WINDOW    = SLOTS + 4;
    localparam CW        = 5;
    localparam EW        = 31;
    localparam TAG_WIDTH = 31;

    localparam [CW-1:0] CENTER_COUNT = CENTER_DEPTH;
    localparam [CW-1:0] SIDE_COUNT   = SIDE_DEPTH;
    localparam integer  SLOTS_INT   = SLOTS;
    localparam [8:0]    SLOT_STEP   = SLOTS_INT[8:0];
    localparam [2:0]    SLOT_COUNT  = SLOTS_INT[2:0];
    localparam integer  WINDOW_INT  = WINDOW;
    localparam [4:0]    WINDOW_NONE = WINDOW_INT[4:0];


    // rows_complete reaching 32 already marks the slice's end
    wire unused_slice_loaded = slice_loaded;

    // ------------------------------------------------------------------
    //  Row classes seen from a center row
    // ------------------------------------------------------------------

    // hit row against the candidate row of a side
    function automatic class_older;
        input [4:0] row;
        input [5:0] cand;
        input       none;
        begin
            class_older = ~none & ({1'b0, row} < cand);
        end
    endfunction

    function automatic class_match;
        input [4:0] row;
        input [5:0] cand;
        input       none;
        begin
            class_match = ~none & ({1'b0, row} == cand);
        end
    endfunction

    // rows before the candidate row of the side
    function automatic row_older;
        input       up_side;
        input [4:0] row;
        input [5:0] center;
        begin
            if (up_side) begin
                row_older = ({1'b0, row} <= center);
            end else begin
                row_older = ({1'b0, row} + 6'd2 <= center);
            end
        end
    endfunction

    // row class and pad window of a hit against one center
    function automatic [3:0] hit_flags;
        input [EW-1:0] hit;
        input [5:0]    cand;
        input          none;
        input [7:0]    low;
        input [8:0]    high;
        begin
            hit_flags = {class_match(hit[30:26], cand, none), class_older(hit[30:26], cand, none),
                         hit[25:18] >= low, {1'b0, hit[25:18]} <= high};
        end
    endfunction

    // ------------------------------------------------------------------
    //  Slice state
    // ------------------------------------------------------------------

    reg         active;
    wire        restart = ~active & (rows_complete != 6'd32);
    wire        done_now;

    // ------------------------------------------------------------------
    //  Row sequencer
    // ------------------------------------------------------------------

    // Each slot streams rows c-1, c and c+1 from their bases, one read a
    // cycle a role. The next slot is entered in the cycle that the last
    // read of the current one is driven, so a row of n hits costs n cycles.
    reg         entered;
    reg  [5:0]  up_row;
    reg  [5:0]  target;
    reg  [31:0] target_hot;
    reg  [8:0]  n_p;
    reg  [8:0]  n_d;
    reg  [8:0]  n_c;
    reg  [8:0]  n_u;
    reg  [8:0]  base_p;
    reg  [8:0]  base_d;
    reg  [8:0]  base_c;
    reg  [8:0]  base_u;
    reg  [8:0]  left [0:2];
    reg  [2:0]  left_zero;
    reg         down_one;
    reg  [7:0]  ptr [0:2];
    reg  [CW-1:0] credit [0:2];
    reg  [10:0] center_total;
    reg  [11:0] lead;
    reg  [10:0] links_written;

    reg         ovs_busy;
    reg  [4:0]  cur_row;
    wire        consume_cur;

    // lead is centers done minus the centers of rows below the current
    // slot, so the streams run at most one slot ahead of the centers
    wire        all_issued   = &left_zero;
    wire        seq_finished = entered & (up_row == 6'd33);
    wire        complete_ok  = (rows_complete > target) | (rows_complete == 6'd32);
    wire        lead_ok      = ~lead[11];
    reg         advanced;
    wire        advance      = active & ~advanced & ~seq_finished & all_issued & complete_ok & lead_ok & ~ovs_busy;
    wire [11:0] lead_drop    = lead - {3'b000, n_c};

    // The target row's count is selected with a one-hot copy of target,
    // and its zero and one tests are made per row ahead of the select.
    // The selection is registered, so the slot does not advance in the
    // cycle after an advance, and the loader's hit bank write of the last
    // edge is added back, because that write has already raised the row
    // table.
    reg  [8:0]  count_stay;
    reg         zero_stay;
    reg         one_stay;
    reg  [8:0]  count_seen;
    reg         zero_seen;
    reg         one_seen;

    always @* begin
        count_stay = 9'd0;
        zero_stay  = 1'b1;
        one_stay   = 1'b0;
        for (integer g = 0; g < 32; g = g + 1) begin
            count_stay = count_stay | (row_count[g*9 +: 9] & {9{target_hot[g]}});
            zero_stay  = zero_stay & ~(target_hot[g] & (row_count[g*9 +: 9] != 9'd0));
            one_stay   = one_stay | (target_hot[g] & (row_count[g*9 +: 9] == 9'd1));
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_seen <= 9'd0;
            zero_seen  <= 1'b1;
            one_seen   <= 1'b0;
            advanced   <= 1'b0;
        end else begin
            advanced <= advance;
            if (restart) begin
                count_seen <= row_count[8:0];
                zero_seen  <= (row_count[8:0] == 9'd0);
                one_seen   <= (row_count[8:0] == 9'd1);
            end else begin
                count_seen <= count_stay;
                zero_seen  <= zero_stay;
                one_seen   <= one_stay;
            end
        end
    end

    wire        count_bump   = load_we & ~target[5] & (load_row == target[4:0]);
    wire [8:0]  target_count = count_seen + {8'd0, count_bump};
    wire        target_zero  = zero_seen & ~count_bump;
    wire        target_one   = (one_seen & ~count_bump) | (zero_seen & count_bump);

    wire [8:0]  target_base  = (target < 6'd4) ? 9'd0 : base_p + n_p;
    wire        has_center   = (n_u != 9'd0);

    reg  [8:0]  left_new [0:2];
    reg  [7:0]  ptr_new [0:2];
    reg  [8:0]  left_next [0:2];
    reg  [2:0]  new_one;
    reg  [2:0]  zero_next;
    reg  [7:0]  ptr_eff [0:2];
    reg  [2:0]  new_any;
    reg  [2:0]  credit_ok;
    reg  [2:0]  issue;
    wire [2:0]  pop;
    wire [2:0]  pop_two;

    wire [4:0]  up_eff = advance ? target[4:0] : up_row[4:0];
    wire [4:0]  row_eff [0:2];

    assign row_eff[0] = up_eff - 5'd2;
    assign row_eff[1] = up_eff - 5'd1;
    assign row_eff[2] = up_eff;

    always @* begin
        new_any[0]  = has_center & (n_c != 9'd0);
        new_any[1]  = has_center;
        new_any[2]  = has_center & ~target_zero;
        new_one[0]  = has_center & (n_c == 9'd1);
        new_one[1]  = (n_u == 9'd1);
        new_one[2]  = has_center & target_one;
        left_new[0] = has_center ? n_c : 9'd0;
        left_new[1] = n_u;
        left_new[2] = has_center ? target_count : 9'd0;
        ptr_new[0]  = base_c[7:0];
        ptr_new[1]  = base_u[7:0];
        ptr_new[2]  = target_base[7:0];
        for (integer i = 0; i < 3; i = i + 1) begin
            credit_ok[i] = (credit[i] != ((i == 1) ? CENTER_COUNT : SIDE_COUNT));
            issue[i]     = active & ~ovs_busy & credit_ok[i] & (advance ? new_any[i] : ~left_zero[i]);
            ptr_eff[i]   = advance ? ptr_new[i] : ptr[i];
            if (advance) begin
                left_next[i] = issue[i] ? left_new[i] - 9'd1 : left_new[i];
            end else begin
                left_next[i] = issue[i] ? left[i] - 9'd1 : left[i];
            end
            // an issue needs a count above zero
            zero_next[i] = advance ? ~new_any[i] | (issue[i] & new_one[i])
                                   : left_zero[i] | (issue[i] & (left[i] == 9'd1));
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entered      <= 1'b0;
            up_row       <= 6'd0;
            target       <= 6'd0;
            target_hot   <= 32'd1;
            n_p          <= 9'd0;
            n_d          <= 9'd0;
            n_c          <= 9'd0;
            n_u          <= 9'd0;
            base_p       <= 9'd0;
            base_d       <= 9'd0;
            base_c       <= 9'd0;
            base_u       <= 9'd0;
            center_total <= 11'd0;
            lead         <= 12'd0;
            left_zero    <= 3'b111;
            down_one     <= 1'b0;
            for (integer i = 0; i < 3; i = i + 1) begin
                left[i]   <= 9'd0;
                ptr[i]    <= 8'd0;
                credit[i] <= {CW{1'b0}};
            end
        end else if (restart) begin
            entered      <= 1'b0;
            up_row       <= 6'd0;
            target       <= 6'd0;
            target_hot   <= 32'd1;
            n_p          <= 9'd0;
            n_d          <= 9'd0;
            n_c          <= 9'd0;
            n_u          <= 9'd0;
            base_p       <= 9'd0;
            base_d       <= 9'd0;
            base_c       <= 9'd0;
            base_u       <= 9'd0;
            center_total <= 11'd0;
            lead         <= 12'd0;
            left_zero    <= 3'b111;
            down_one     <= 1'b0;
            for (integer i = 0; i < 3; i = i + 1) begin
                left[i]   <= 9'd0;
                ptr[i]    <= 8'd0;
                credit[i] <= {CW{1'b0}};
            end
        end else begin
            // every sum comes from registers, because advance and consume_cur settle late
            case ({advance, consume_cur})
                2'b11:   lead <= lead_drop + 12'd1;
                2'b10:   lead <= lead_drop;
                2'b01:   lead <= lead + 12'd1;
                default: lead <= lead;
            endcase
            if (advance) begin
                entered      <= 1'b1;
                up_row       <= target;
                target       <= target + 6'd1;
                target_hot   <= {target_hot[30:0], 1'b0};
                n_p          <= n_d;
                n_d          <= n_c;
                n_c          <= n_u;
                n_u          <= target_count;
                base_p       <= base_d;
                base_d       <= base_c;
                base_c       <= base_u;
                base_u       <= target_base;
                center_total <= center_total + {2'b00, n_u};
            end
            down_one <= (left_next[0] == 9'd1);
            for (integer i = 0; i < 3; i = i + 1) begin
                left[i]      <= left_next[i];
                left_zero[i] <= zero_next[i];
                ptr[i]       <= ptr_eff[i] + {7'd0, issue[i]};
                credit[i] <= credit[i] + {{(CW-1){1'b0}}, issue[i]}
                           - {{(CW-1){1'b0}}, pop[i]} - {{(CW-1){1'b0}}, pop_two[i]};
            end
        end
    end

    // Per role, the last slot whose reads on that role have all been
    // driven, plus one, delayed to the cycle its data is queued. A side
    // with an empty queue and a mark past the center row is exhausted,
    // and no center below the center role's mark is still to come.
    reg  [5:0]  issued_mark [0:2];
    reg  [5:0]  mark_1 [0:2];
    reg  [5:0]  mark_2 [0:2];
    reg  [5:0]  arrived_mark [0:2];

    always @* begin
        for (integer i = 0; i < 3; i = i + 1) begin
            issued_mark[i] = ~entered ? 6'd0 : left_zero[i] ? up_row : up_row - 6'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (integer i = 0; i < 3; i = i + 1) begin
                mark_1[i]       <= 6'd0;
                mark_2[i]       <= 6'd0;
                arrived_mark[i] <= 6'd0;
            end
        end else begin
            for (integer i = 0; i < 3; i = i + 1) begin
                mark_1[i]       <= issued_mark[i];
                mark_2[i]       <= mark_1[i];
                arrived_mark[i] <= mark_2[i];
            end
        end
    end

    // ------------------------------------------------------------------
    //  Bank reads
    // ------------------------------------------------------------------

    reg  [1:0]  ovs_issue;
    reg  [7:0]  ovs_read_addr [0:1];
    reg  [2:0]  rd_en_1;
    reg  [2:0]  rd_en_2;
    reg  [2:0]  rd_ovs_0;
    reg  [2:0]  rd_ovs_1;
    reg  [2:0]  rd_ovs_2;
    reg  [23:0] rd_addr_1;
    reg  [23:0] rd_addr_2;

    wire [2:0]  read_next = issue | {ovs_issue[1], 1'b0, ovs_issue[0]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fr_en    <= 3'd0;
            rd_en_1  <= 3'd0;
            rd_en_2  <= 3'd0;
            rd_ovs_0 <= 3'd0;
            rd_ovs_1 <= 3'd0;
            rd_ovs_2 <= 3'd0;
        end else begin
            fr_en    <= read_next;
            rd_en_1  <= fr_en;
            rd_en_2  <= rd_en_1;
            rd_ovs_0 <= {ovs_issue[1], 1'b0, ovs_issue[0]};
            rd_ovs_1 <= rd_ovs_0;
            rd_ovs_2 <= rd_ovs_1;
        end
    end

    always @(posedge clk) begin
        if (ovs_issue[0]) begin
            fr_row[4:0]  <= cur_row - 5'd1;
            fr_addr[7:0] <= ovs_read_addr[0];
        end else if (issue[0]) begin
            fr_row[4:0]  <= row_eff[0];
            fr_addr[7:0] <= ptr_eff[0];
        end
        if (issue[1]) begin
            fr_row[9:5]   <= row_eff[1];
            fr_addr[15:8] <= ptr_eff[1];
        end
        if (ovs_issue[1]) begin
            fr_row[14:10]  <= cur_row + 5'd1;
            fr_addr[23:16] <= ovs_read_addr[1];
        end else if (issue[2]) begin
            fr_row[14:10]  <= row_eff[2];
            fr_addr[23:16] <= ptr_eff[2];
        end
        rd_addr_1 <= fr_addr;
        rd_addr_2 <= rd_addr_1;
    end

    // read data as queue entries: row, pad, time, address
    wire [EW-1:0] read_entry [0:2];
    wire [2:0]    push    = rd_en_2 & ~rd_ovs_2;
    wire [1:0]    arrival = {rd_en_2[2] & rd_ovs_2[2], rd_en_2[0] & rd_ovs_2[0]};

    genvar r;
    generate
        for (r = 0; r < 3; r = r + 1) begin : g_entry
            wire [31:0] word = fr_rdata[r*32 +: 32];
            assign read_entry[r] = {word[5:1], word[31:24], word[23:14], rd_addr_2[r*8 +: 8]};
            wire unused_word_bits = ^{word[13:6], word[0]};
        end
    endgenerate

    // ------------------------------------------------------------------
    //  Stream queues
    // ------------------------------------------------------------------

    // Ring queues, with one-hot read and write places per role. A pop
    // only moves the read place, so the center decision drives a few
    // flops instead of every entry. Credits count entries and reads in
    // flight, so a queue never overflows. The depths cover the density
    // difference of neighbouring rows, which the centers lag behind by at
    // one center a cycle. The center queue comes first in the array, then
    // the down and up queues.
    function automatic integer queue_base;
        input integer role;
        begin
            queue_base = (role == 1) ? 0 : (role == 0) ? CENTER_DEPTH : CENTER_DEPTH + SIDE_DEPTH;
        end
    endfunction

    function automatic integer queue_depth;
        input integer role;
        begin
            queue_depth = (role == 1) ? CENTER_DEPTH : SIDE_DEPTH;
        end
    endfunction

    localparam QUEUE_MAX = (CENTER_DEPTH > SIDE_DEPTH) ? CENTER_DEPTH : SIDE_DEPTH;
    localparam FILL_BITS = QUEUE_MAX + 1;

    reg  [EW-1:0]        queue [0:CENTER_DEPTH+2*SIDE_DEPTH-1];
    reg  [QUEUE_MAX-1:0] read_place [0:2];
    reg  [QUEUE_MAX-1:0] write_place [0:2];

    // fill level, one-hot (bit k set for k entries)
    reg  [FILL_BITS-1:0] queue_fill [0:2];
    reg  [2:0]           fill_up;
    reg  [2:0]           fill_down;
    reg  [2:0]           fill_down_two;

    always @* begin
        for (integer i = 0; i < 3; i = i + 1) begin
            fill_up[i]       = push[i] & ~pop[i];
            fill_down_two[i] = pop_two[i] & ~push[i];
            fill_down[i]     = (pop[i] & ~pop_two[i] & ~push[i]) | (pop_two[i] & push[i]);
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (integer i = 0; i < 3; i = i + 1) begin
                queue_fill[i]  <= {{(FILL_BITS-1){1'b0}}, 1'b1};
                read_place[i]  <= {{(QUEUE_MAX-1){1'b0}}, 1'b1};
                write_place[i] <= {{(QUEUE_MAX-1){1'b0}}, 1'b1};
            end
        end else if (restart) begin
            for (integer i = 0; i < 3; i = i + 1) begin
                queue_fill[i]  <= {{(FILL_BITS-1){1'b0}}, 1'b1};
                read_place[i]  <= {{(QUEUE_MAX-1){1'b0}}, 1'b1};
                write_place[i] <= {{(QUEUE_MAX-1){1'b0}}, 1'b1};
            end
        end else begin
            for (integer i = 0; i < 3; i = i + 1) begin
                if (fill_up[i]) begin
                    queue_fill[i] <= {queue_fill[i][FILL_BITS-2:0], 1'b0};
                end else if (fill_down_two[i]) begin
                    queue_fill[i] <= {2'b00, queue_fill[i][FILL_BITS-1:2]};
                end else if (fill_down[i]) begin
                    queue_fill[i] <= {1'b0, queue_fill[i][FILL_BITS-1:1]};
                end
                for (integer k = 0; k < queue_depth(i); k = k + 1) begin
                    if (pop_two[i]) begin
                        read_place[i][(k + 2) % queue_depth(i)] <= read_place[i][k];
                    end else if (pop[i]) begin
                        read_place[i][(k + 1) % queue_depth(i)] <= read_place[i][k];
                    end
                    if (push[i]) begin
                        write_place[i][(k + 1) % queue_depth(i)] <= write_place[i][k];
                    end
                end
            end
        end
    end

    always @(posedge clk) begin
        for (integer i = 0; i < 3; i = i + 1) begin
            for (integer k = 0; k < queue_depth(i); k = k + 1) begin
                if (push[i] & write_place[i][k]) begin
                    queue[queue_base(i)+k] <= read_entry[i];
                end
            end
        end
    end

    // oldest three entries of every queue
    reg  [EW-1:0] queue_out [0:2][0:2];

    always @* begin
        for (integer i = 0; i < 3; i = i + 1) begin
            for (integer n = 0; n < 3; n = n + 1) begin
                queue_out[i][n] = {EW{1'b0}};
                for (integer k = 0; k < queue_depth(i); k = k + 1) begin
                    queue_out[i][n] = queue_out[i][n]
                                    | (queue[queue_base(i) + (k + n) % queue_depth(i)] & {EW{read_place[i][k]}});
                end
            end
        end
    end

    // ------------------------------------------------------------------
    //  Current center
    // ------------------------------------------------------------------

    reg           cur_valid;
    reg  [7:0]    cur_pad;
    reg  [9:0]    cur_time;
    reg  [7:0]    cur_addr;
    reg  [7:0]    cur_low;
    reg  [8:0]    cur_high;
    reg  [7:0]    next_low;
    reg  [8:0]    next_high;
    reg  [5:0]    cand_row [0:1];
    reg  [1:0]    cand_none;

    reg  [EW-1:0] center_head;
    reg  [EW-1:0] center_second;
    wire          center_ready = ~queue_fill[1][0];
    wire [7:0]    head_pad     = center_head[25:18];
    wire          cur_load     = active & center_ready & (~cur_valid | consume_cur);

    // The two oldest center entries are kept in registers as well, loaded
    // like the pad bounds, so the center decision sees no ring select.
    wire [EW-1:0] head_load   = (push[1] & queue_fill[1][1]) ? read_entry[1] : center_second;
    wire [EW-1:0] head_hold   = (push[1] & queue_fill[1][0]) ? read_entry[1] : center_head;
    wire [EW-1:0] second_load = (push[1] & queue_fill[1][2]) ? read_entry[1] : queue_out[1][2];
    wire [EW-1:0] second_hold = (push[1] & queue_fill[1][1]) ? read_entry[1] : center_second;

    always @(posedge clk) begin
        center_head   <= cur_load ? head_load : head_hold;
        center_second <= cur_load ? second_load : second_hold;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cur_valid <= 1'b0;
        end else if (restart) begin
            cur_valid <= 1'b0;
        end else begin
            cur_valid <= cur_load | (cur_valid & ~consume_cur);
        end
    end

    always @(posedge clk) begin
        if (cur_load) begin
            cur_row  <= center_head[30:26];
            cand_row[0]  <= {1'b0, center_head[30:26]} - 6'd1;
            cand_row[1]  <= {1'b0, center_head[30:26]} + 6'd1;
            cand_none[0] <= (center_head[30:26] == 5'd0);
            cand_none[1] <= 1'b0;
            cur_pad  <= head_pad;
            cur_time <= center_head[17:8];
            cur_addr <= center_head[7:0];
            cur_low  <= next_low;
            cur_high <= next_high;
        end
    end

    // ------------------------------------------------------------------
    //  Side windows
    // ------------------------------------------------------------------

    // Each side keeps WINDOW consecutive hits of its stream, oldest at
    // entry 0. A hit enters whenever entry 0 is free or stale, so the
    // window runs ahead of the centers. It is longer than SLOTS so that
    // one center's candidates and the next one's fit together, and the
    // snapshot takes the SLOTS hits from the first one that is not stale.
    reg  [EW-1:0] window [0:2*WINDOW-1];
    reg  [2*WINDOW-1:0] window_valid;

    // lowest row a center still to come can have
    wire [5:0]    next_center_row = center_ready ? {1'b0, center_head[30:26]} : arrived_mark[1];

    reg  [WINDOW-1:0] entry_inside [0:1];
    reg  [WINDOW-1:0] entry_stale [0:1];
    reg  [1:0]        head_inside;
    reg  [4:0]        first [0:1];
    reg  [EW-1:0]     pick [0:2*SLOTS-1];
    reg  [2*SLOTS-1:0] pick_valid;
    reg  [1:0]    shift_keep;
    reg  [1:0]    shift_next;
    wire [1:0]    shift;
    reg  [1:0]    side_complete;
    reg  [1:0]    side_over;
    reg  [1:0]    head_valid;
    reg  [EW-1:0] head [0:1];
    reg  [8:0]    row_end [0:1];

    // Compare flags of every window entry and side head, registered.
    // They are formed a cycle ahead against both the current center and
    // the center queue head, and picked with cur_load and the shifts, so
    // the center decision starts from flops instead of pad compares.
    localparam F_MATCH = 3;
    localparam F_OLDER = 2;
    localparam F_LOW   = 1;
    localparam F_HIGH  = 0;

    reg  [3:0]    win_flags [0:2*WINDOW-1];
    reg  [3:0]    head_flags [0:1];

    wire [5:0]    next_cand [0:1];
    wire [1:0]    next_none = {1'b0, center_head[30:26] == 5'd0};

    assign next_cand[0] = {1'b0, center_head[30:26]} - 6'd1;
    assign next_cand[1] = {1'b0, center_head[30:26]} + 6'd1;

    reg  [3:0]    flags_now [0:1][0:WINDOW+2];
    reg  [3:0]    flags_next [0:1][0:WINDOW+2];
    reg  [3:0]    flags_pick [0:1][0:WINDOW+2];
    reg  [EW-1:0] source [0:1][0:WINDOW+2];

    // Pad window of the center queue head, kept with the head. The bounds
    // of every source are formed first and cur_load picks last, because
    // it settles late.
    function automatic [16:0] pad_bounds;
        input [EW-1:0] hit;
        begin
            pad_bounds[16:8] = {1'b0, hit[25:18]} + {1'b0, cfg_pad_window};
            pad_bounds[7:0]  = (hit[25:18] > cfg_pad_window) ? hit[25:18] - cfg_pad_window : 8'd0;
        end
    endfunction

    wire [16:0]   bounds_read = pad_bounds(read_entry[1]);
    wire [16:0]   bounds_load = (push[1] & queue_fill[1][1]) ? bounds_read : pad_bounds(center_second);
    wire [16:0]   bounds_hold = (push[1] & queue_fill[1][0]) ? bounds_read : pad_bounds(center_head);

    always @(posedge clk) begin
        {next_high, next_low} <= cur_load ? bounds_load : bounds_hold;
    end

    // side mark past the current center row, formed a cycle ahead
    reg  [1:0]    mark_past;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mark_past <= 2'b00;
        end else begin
            for (integer s = 0; s < 2; s = s + 1) begin
                mark_past[s] <= cur_load ? (mark_2[2*s] > {1'b0, center_head[30:26]})
                                         : (mark_2[2*s] > {1'b0, cur_row});
            end
        end
    end

    always @* begin
        for (integer s = 0; s < 2; s = s + 1) begin : side_state
            reg [4:0]    oldest_row;
            reg          oldest_stale;
            reg          next_stale;
            reg          head_older;
            reg          head_need;
            reg          head_beyond;
            head[s]       = queue_out[2*s][0];
            head_valid[s] = ~queue_fill[2*s][0];
            oldest_row    = window[s*WINDOW][30:26];
            oldest_stale  = win_flags[s*WINDOW][F_OLDER]
                          | (win_flags[s*WINDOW][F_MATCH] & ~win_flags[s*WINDOW][F_LOW]);
            head_older    = head_flags[s][F_OLDER];
            head_need     = head_valid[s] & head_flags[s][F_MATCH] & head_flags[s][F_HIGH];
            head_beyond   = head_valid[s] & ~head_older & ~head_need;
            next_stale    = ~center_ready ? row_older(s == 1, oldest_row, next_center_row) :
                            flags_next[s][0][F_OLDER] | (flags_next[s][0][F_MATCH] & ~flags_next[s][0][F_LOW]);
            shift_keep[s] = head_valid[s] & (~window_valid[s*WINDOW]
                          | (cur_valid ? oldest_stale : row_older(s == 1, oldest_row, next_center_row)));
            shift_next[s] = head_valid[s] & (~window_valid[s*WINDOW] | next_stale);
            side_complete[s] = head_beyond | (~head_valid[s] & mark_past[s]);
            head_inside[s]   = head_need;
        end
    end

    // hits inside the pad window, and the first hit that is not stale

    always @* begin
        for (integer s = 0; s < 2; s = s + 1) begin
            first[s] = WINDOW_NONE;
            for (integer k = WINDOW - 1; k >= 0; k = k - 1) begin : entry_class
                reg [3:0] flags;
                flags = win_flags[s*WINDOW+k];
                entry_stale[s][k]  = ~window_valid[s*WINDOW+k] | flags[F_OLDER]
                                   | (flags[F_MATCH] & ~flags[F_LOW]);
                entry_inside[s][k] = window_valid[s*WINDOW+k] & flags[F_MATCH]
                                   & flags[F_LOW] & flags[F_HIGH];
                if (~entry_stale[s][k]) begin
                    first[s] = k[4:0];
                end
            end
            // SLOTS + 1 hits in a row inside the window make the center over its slots
            side_over[s] = 1'b0;
            for (integer k = 0; k + SLOTS < WINDOW; k = k + 1) begin
                side_over[s] = side_over[s] | (entry_inside[s][k] & entry_inside[s][k+SLOTS]);
            end
            side_over[s] = side_over[s] | (entry_inside[s][WINDOW-SLOTS] & head_inside[s]);
            for (integer j = 0; j < SLOTS; j = j + 1) begin
                pick[s*SLOTS+j]       = window[s*WINDOW];
                pick_valid[s*SLOTS+j] = 1'b0;
                for (integer k = 0; k < WINDOW; k = k + 1) begin
                    if ({27'd0, first[s]} + j == k) begin
                        pick[s*SLOTS+j]       = window[s*WINDOW+k];
                        pick_valid[s*SLOTS+j] = window_valid[s*WINDOW+k];
                    end
                end
            end
        end
    end

    // two stale hits at the bottom let a side skip ahead two hits a cycle
    reg  [1:0]    shift_two;

    always @* begin
        for (integer s = 0; s < 2; s = s + 1) begin
            shift_two[s] = active & cur_valid & ~queue_fill[2*s][0] & ~queue_fill[2*s][1]
                         & entry_stale[s][0] & entry_stale[s][1];
        end
    end

    assign pop     = {shift[1] | shift_two[1], cur_load, shift[0] | shift_two[0]};
    assign pop_two = {shift_two[1], 1'b0, shift_two[0]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_valid <= {2*WINDOW{1'b0}};
        end else if (restart) begin
            window_valid <= {2*WINDOW{1'b0}};
        end else begin
            for (integer s = 0; s < 2; s = s + 1) begin
                if (shift_two[s]) begin
                    for (integer k = 0; k < WINDOW - 2; k = k + 1) begin
                        window_valid[s*WINDOW+k] <= window_valid[s*WINDOW+k+2];
                    end
                    window_valid[s*WINDOW+WINDOW-2] <= 1'b1;
                    window_valid[s*WINDOW+WINDOW-1] <= 1'b1;
                end else if (shift[s]) begin
                    for (integer k = 0; k < WINDOW - 1; k = k + 1) begin
                        window_valid[s*WINDOW+k] <= window_valid[s*WINDOW+k+1];
                    end
                    window_valid[s*WINDOW+WINDOW-1] <= 1'b1;
                end
            end
        end
    end

    always @(posedge clk) begin
        for (integer s = 0; s < 2; s = s + 1) begin
            if (shift_two[s]) begin
                for (integer k = 0; k < WINDOW - 2; k = k + 1) begin
                    window[s*WINDOW+k] <= window[s*WINDOW+k+2];
                end
                window[s*WINDOW+WINDOW-2] <= head[s];
                window[s*WINDOW+WINDOW-1] <= queue_out[2*s][1];
            end else if (shift[s]) begin
                for (integer k = 0; k < WINDOW - 1; k = k + 1) begin
                    window[s*WINDOW+k] <= window[s*WINDOW+k+1];
                end
                window[s*WINDOW+WINDOW-1] <= head[s];
            end
        end
    end

    // flags of the entries as they will stand after this cycle
    always @* begin
        for (integer s = 0; s < 2; s = s + 1) begin
            for (integer k = 0; k < WINDOW; k = k + 1) begin
                source[s][k] = window[s*WINDOW+k];
            end
            source[s][WINDOW]   = head[s];
            source[s][WINDOW+1] = queue_out[2*s][1];
            source[s][WINDOW+2] = queue_out[2*s][2];
            for (integer k = 0; k < WINDOW + 3; k = k + 1) begin
                flags_now[s][k]  = hit_flags(source[s][k], cand_row[s], cand_none[s], cur_low, cur_high);
                flags_next[s][k] = hit_flags(source[s][k], next_cand[s], next_none[s], next_low, next_high);
                flags_pick[s][k] = cur_load ? flags_next[s][k] : flags_now[s][k];
            end
        end
    end

    // a hit read straight into an empty head place
    reg  [3:0]    arrival_flags [0:1];

    always @* begin
        for (integer s = 0; s < 2; s = s + 1) begin
            arrival_flags[s] = cur_load ? hit_flags(read_entry[2*s], next_cand[s], next_none[s], next_low, next_high)
                                        : hit_flags(read_entry[2*s], cand_row[s], cand_none[s], cur_low, cur_high);
        end
    end

    always @(posedge clk) begin
        for (integer s = 0; s < 2; s = s + 1) begin
            if (shift_two[s]) begin
                for (integer k = 0; k < WINDOW; k = k + 1) begin
                    win_flags[s*WINDOW+k] <= flags_pick[s][k+2];
                end
            end else if (shift[s]) begin
                for (integer k = 0; k < WINDOW; k = k + 1) begin
                    win_flags[s*WINDOW+k] <= flags_pick[s][k+1];
                end
            end else begin
                for (integer k = 0; k < WINDOW; k = k + 1) begin
                    win_flags[s*WINDOW+k] <= flags_pick[s][k];
                end
            end

            if (pop_two[2*s]) begin
                head_flags[s] <= (push[2*s] & queue_fill[2*s][2]) ? arrival_flags[s] : flags_pick[s][WINDOW+2];
            end else if (pop[2*s]) begin
                head_flags[s] <= (push[2*s] & queue_fill[2*s][1]) ? arrival_flags[s] : flags_pick[s][WINDOW+1];
            end else if (push[2*s] & queue_fill[2*s][0]) begin
                head_flags[s] <= arrival_flags[s];
            end else begin
                head_flags[s] <= flags_pick[s][WINDOW];
            end
        end
    end

    // ------------------------------------------------------------------
    //  Center decision
    // ------------------------------------------------------------------

    wire evaluate = active & cur_valid & ~ovs_busy & side_complete[0] & side_complete[1] & ~side_over[0] & ~side_over[1];
    // A center evaluated now hands its window to the next center, so
    // entry 0 may leave as soon as that center has passed it.
    assign shift = {2{active}} & (evaluate ? shift_next : shift_keep);

    wire ovs_go   = active & cur_valid & ~ovs_busy & ~evaluate
                  & (side_over[0] | side_over[1])
                  & (side_complete[0] | side_over[0])
                  & (side_complete[1] | side_over[1]);

    // ------------------------------------------------------------------
    //  Over-slot groups
    // ------------------------------------------------------------------

    // A center over its slots re-reads its candidates from the banks in
    // groups of SLOTS, every up group against every down group, while
    // the row streams wait. The row floor drops to row c-1 a cycle before
    // the first read, so a loader write never meets one.
    reg  [1:0]    ovs_over;
    reg  [7:0]    ovs_start [0:1];
    reg  [8:0]    ovs_rest [0:1];
    reg  [8:0]    ovs_down_rest;
    reg  [8:0]    ovs_ptr [0:1];
    reg  [2:0]    ovs_need [0:1];
    reg  [2:0]    ovs_issued [0:1];
    reg  [2:0]    ovs_arrived [0:1];
    reg  [1:0]    ovs_beyond;
    reg           ovs_first;
    reg           ovs_begin;

    wire          seq_ahead = (up_row != {1'b0, cur_row} + 6'd1);

    always @* begin
        row_end[0] = seq_ahead ? base_p + n_p : base_d + n_d;
        row_end[1] = seq_ahead ? base_c + n_c : base_u + n_u;
    end

    reg  [1:0]    side_final;
    reg  [8:0]    next_ptr [0:1];
    reg  [8:0]    next_rest [0:1];
    reg  [2:0]    next_need [0:1];

    always @* begin
        for (integer s = 0; s < 2; s = s + 1) begin
            ovs_issue[s]     = ovs_busy & (ovs_issued[s] != ovs_need[s]);
            ovs_read_addr[s] = ovs_ptr[s][7:0] + {5'd0, ovs_issued[s]};
            next_ptr[s]      = ovs_ptr[s] + SLOT_STEP;
            next_rest[s]     = ovs_rest[s] - SLOT_STEP;
            next_need[s]     = (ovs_rest[s] > 2 * SLOT_STEP) ? SLOT_COUNT : next_rest[s][2:0];
            side_final[s]    = ~ovs_over[s] | ovs_beyond[s] | (ovs_rest[s] <= SLOT_STEP);
        end
    end

    wire ovs_fire = ovs_busy
                  & (ovs_arrived[0] == ovs_need[0]) & (ovs_issued[0] == ovs_need[0])
                  & (ovs_arrived[1] == ovs_need[1]) & (ovs_issued[1] == ovs_need[1]);
    wire ovs_last = side_final[0] & side_final[1];

    // down groups are the inner loop
    wire next_down = ovs_fire & ~ovs_last & ~side_final[0];
    wire next_up   = ovs_fire & ~ovs_last & side_final[0];

    assign consume_cur = evaluate | (ovs_fire & ovs_last);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ovs_busy  <= 1'b0;
            ovs_over  <= 2'd0;
            ovs_first <= 1'b0;
            ovs_begin <= 1'b0;
            for (integer s = 0; s < 2; s = s + 1) begin
                ovs_need[s]    <= 3'd0;
                ovs_issued[s]  <= 3'd0;
                ovs_arrived[s] <= 3'd0;
            end
        end else if (restart) begin
            ovs_busy  <= 1'b0;
            ovs_begin <= 1'b0;
            for (integer s = 0; s < 2; s = s + 1) begin
                ovs_need[s]    <= 3'd0;
                ovs_issued[s]  <= 3'd0;
                ovs_arrived[s] <= 3'd0;
            end
        end else if (ovs_go) begin
            ovs_busy  <= 1'b1;
            ovs_begin <= 1'b1;
            ovs_over  <= side_over;
            ovs_first <= 1'b1;
            for (integer s = 0; s < 2; s = s + 1) begin
                ovs_need[s]    <= side_over[s] ? SLOT_COUNT : 3'd0;
                ovs_issued[s]  <= 3'd0;
                ovs_arrived[s] <= 3'd0;
            end
        end else if (ovs_fire) begin
            ovs_begin <= 1'b0;
            ovs_busy  <= ~ovs_last;
            ovs_first <= 1'b0;
            for (integer s = 0; s < 2; s = s + 1) begin
                ovs_issued[s]  <= 3'd0;
                ovs_arrived[s] <= 3'd0;
            end
            if (next_down) begin
                ovs_need[0] <= next_need[0];
                ovs_need[1] <= 3'd0;
            end else if (next_up) begin
                ovs_need[1] <= next_need[1];
                ovs_need[0] <= ovs_over[0] ? SLOT_COUNT : 3'd0;
            end
        end else begin
            ovs_begin <= 1'b0;
            for (integer s = 0; s < 2; s = s + 1) begin
                ovs_issued[s]  <= ovs_issued[s] + {2'd0, ovs_issue[s]};
                ovs_arrived[s] <= ovs_arrived[s] + {2'd0, arrival[s]};
            end
        end
    end

    always @(posedge clk) begin
        // the remaining counts are formed a cycle late, from the
        // registered start, to keep the pick out of the subtraction
        if (ovs_go) begin
            for (integer s = 0; s < 2; s = s + 1) begin
                ovs_start[s]  <= pick[s*SLOTS][7:0];
                ovs_ptr[s]    <= {1'b0, pick[s*SLOTS][7:0]};
                ovs_beyond[s] <= 1'b0;
            end
        end else if (ovs_begin) begin
            ovs_down_rest <= row_end[0] - {1'b0, ovs_start[0]};
            for (integer s = 0; s < 2; s = s + 1) begin
                ovs_rest[s] <= row_end[s] - {1'b0, ovs_start[s]};
            end
        end else if (ovs_fire) begin
            if (next_down) begin
                ovs_ptr[0]    <= next_ptr[0];
                ovs_rest[0]   <= next_rest[0];
                ovs_beyond[0] <= 1'b0;
            end else if (next_up) begin
                ovs_ptr[1]    <= next_ptr[1];
                ovs_rest[1]   <= next_rest[1];
                ovs_beyond[1] <= 1'b0;
                ovs_ptr[0]    <= {1'b0, ovs_start[0]};
                ovs_rest[0]   <= ovs_down_rest;
                ovs_beyond[0] <= 1'b0;
            end
        end else begin
            for (integer s = 0; s < 2; s = s + 1) begin
                if (arrival[s] & ({1'b0, read_entry[2*s][25:18]} > cur_high)) begin
                    ovs_beyond[s] <= 1'b1;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    //  Snapshot for the pair array
    // ------------------------------------------------------------------

    // Candidates of one side sit at consecutive addresses in slot order,
    // so one base per side (the address of slot 0) gives every address.
    reg  [2*SLOTS*8-1:0]  snap_pad;
    reg  [2*SLOTS*10-1:0] snap_time;
    reg  [7:0]            snap_center_pad;
    reg  [9:0]            snap_center_time;
    reg  [2*SLOTS-1:0]    snap_cand;
    reg  [7:0]            snap_base [0:1];
    reg  [7:0]            snap_addr;
    reg  [4:0]            snap_row;
    reg                   snap_fire;

    reg  [7:0]            win_pad [0:2*SLOTS-1];
    reg  [9:0]            win_time [0:2*SLOTS-1];
    reg  [2*SLOTS-1:0]    win_cand;
    reg  [7:0]            win_base [0:1];
    reg  [7:0]            arrival_pad [0:1];
    reg  [9:0]            arrival_time [0:1];

    always @* begin
        for (integer s = 0; s < 2; s = s + 1) begin
            win_base[s] = pick[s*SLOTS][7:0];
            for (integer k = 0; k < SLOTS; k = k + 1) begin
                win_pad[s*SLOTS+k]  = pick[s*SLOTS+k][25:18];
                win_time[s*SLOTS+k] = pick[s*SLOTS+k][17:8];
                win_cand[s*SLOTS+k] = pick_valid[s*SLOTS+k] & class_match(pick[s*SLOTS+k][30:26], cand_row[s], cand_none[s]);
            end
            arrival_pad[s]  = read_entry[2*s][25:18];
            arrival_time[s] = read_entry[2*s][17:8];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            snap_fire <= 1'b0;
        end else begin
            snap_fire <= evaluate & ~restart;
        end
    end

    // The snapshot follows the windows in every cycle without an
    // over-slot center, so the center decision only has to raise
    // snap_fire. An over-slot center clears its over sides a cycle later.
    always @(posedge clk) begin
        if (~ovs_busy) begin
            snap_addr        <= cur_addr;
            snap_row         <= cur_row;
            snap_center_pad  <= cur_pad;
            snap_center_time <= cur_time;
        end
        for (integer s = 0; s < 2; s = s + 1) begin
            if (~ovs_busy) begin
                snap_base[s] <= win_base[s];
                for (integer k = 0; k < SLOTS; k = k + 1) begin
                    snap_pad[(s*SLOTS+k)*8 +: 8]    <= win_pad[s*SLOTS+k];
                    snap_time[(s*SLOTS+k)*10 +: 10] <= win_time[s*SLOTS+k];
                    snap_cand[s*SLOTS+k]            <= win_cand[s*SLOTS+k];
                end
            end else if (ovs_begin & ovs_over[s]) begin
                snap_base[s] <= ovs_start[s];
                for (integer k = 0; k < SLOTS; k = k + 1) begin
                    snap_cand[s*SLOTS+k] <= 1'b0;
                end
            end else if ((s == 0) ? (next_down | (next_up & ovs_over[0])) : next_up) begin
                snap_base[s] <= (next_up & (s == 0)) ? ovs_start[0] : next_ptr[s][7:0];
                for (integer k = 0; k < SLOTS; k = k + 1) begin
                    snap_cand[s*SLOTS+k] <= 1'b0;
                end
            end else if (arrival[s]) begin
                for (integer k = 0; k < SLOTS; k = k + 1) begin
                    if (ovs_arrived[s] == k[2:0]) begin
                        snap_pad[(s*SLOTS+k)*8 +: 8]    <= arrival_pad[s];
                        snap_time[(s*SLOTS+k)*10 +: 10] <= arrival_time[s];
                        snap_cand[s*SLOTS+k]            <= 1'b1;
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------
    //  Pair array
    // ------------------------------------------------------------------

    wire                 array_in_valid = snap_fire | ovs_fire;
    wire                 tag_first      = ~ovs_busy | ovs_first;
    wire                 tag_last       = ~ovs_busy | ovs_last;
    wire [TAG_WIDTH-1:0] array_in_tag   = {tag_first, tag_last, snap_row, snap_addr, snap_base[1], snap_base[0]};

    wire                 array_valid;
    wire [TAG_WIDTH-1:0] array_tag;
    wire                 pair_found;
    wire [11:0]          pair_cost;
    wire [2:0]           pair_up;
    wire [2:0]           pair_down;
    wire                 up_found;
    wire [10:0]          up_cost;
    wire [2:0]           up_index;
    wire                 down_found;
    wire [10:0]          down_cost;
    wire [2:0]           down_index;

    pair_array #(
        .SLOTS     (SLOTS),
        .TAG_WIDTH (TAG_WIDTH)
    ) u_pair_array (
        .clk             (clk),
        .rst_n           (rst_n),
        .cfg_pad_window  (cfg_pad_window),
        .cfg_time_window (cfg_time_window),
        .in_valid        (array_in_valid),
        .in_tag          (array_in_tag),
        .center_pad      (snap_center_pad),
        .center_time     (snap_center_time),
        .up_pad          (snap_pad[SLOTS*16-1:SLOTS*8]),
        .up_time         (snap_time[SLOTS*20-1:SLOTS*10]),
        .up_cand         (snap_cand[2*SLOTS-1:SLOTS]),
        .down_pad        (snap_pad[SLOTS*8-1:0]),
        .down_time       (snap_time[SLOTS*10-1:0]),
        .down_cand       (snap_cand[SLOTS-1:0]),
        .out_valid       (array_valid),
        .out_tag         (array_tag),
        .pair_found      (pair_found),
        .pair_cost       (pair_cost),
        .pair_up         (pair_up),
        .pair_down       (pair_down),
        .up_found        (up_found),
        .up_cost         (up_cost),
        .up_index        (up_index),
        .down_found      (down_found),
        .down_cost       (down_cost),
        .down_index      (down_index)
    );

    // ------------------------------------------------------------------
    //  Merge of groups and link write
    // ------------------------------------------------------------------

    wire        res_first = array_tag[30];
    wire        res_last  = array_tag[29];
    wire [4:0]  res_row   = array_tag[28:24];
    wire [7:0]  res_addr  = array_tag[23:16];
    wire [7:0]  res_up_base   = array_tag[15:8];
    wire [7:0]  res_down_base = array_tag[7:0];

    wire [7:0]  new_pair_up   = res_up_base + {5'd0, pair_up};
    wire [7:0]  new_pair_down = res_down_base + {5'd0, pair_down};
    wire [7:0]  new_up        = res_up_base + {5'd0, up_index};
    wire [7:0]  new_down      = res_down_base + {5'd0, down_index};

    reg         acc_pair_found;
    reg  [11:0] acc_pair_cost;
    reg  [7:0]  acc_pair_up;
    reg  [7:0]  acc_pair_down;
    reg         acc_up_found;
    reg  [10:0] acc_up_cost;
    reg  [7:0]  acc_up;
    reg         acc_down_found;
    reg  [10:0] acc_down_cost;
    reg  [7:0]  acc_down;

    // full order across groups: cost, then up address, then down address
    wire take_pair = res_first | (pair_found & (~acc_pair_found
                   | ({pair_cost, new_pair_up, new_pair_down} < {acc_pair_cost, acc_pair_up, acc_pair_down})));
    wire take_up   = res_first | (up_found & (~acc_up_found | ({up_cost, new_up} < {acc_up_cost, acc_up})));
    wire take_down = res_first | (down_found & (~acc_down_found | ({down_cost, new_down} < {acc_down_cost, acc_down})));

    wire        m_pair_found = take_pair ? pair_found : acc_pair_found;
    wire [11:0] m_pair_cost  = take_pair ? pair_cost : acc_pair_cost;
    wire [7:0]  m_pair_up    = take_pair ? new_pair_up : acc_pair_up;
    wire [7:0]  m_pair_down  = take_pair ? new_pair_down : acc_pair_down;
    wire        m_up_found   = take_up ? up_found : acc_up_found;
    wire [10:0] m_up_cost    = take_up ? up_cost : acc_up_cost;
    wire [7:0]  m_up         = take_up ? new_up : acc_up;
    wire        m_down_found = take_down ? down_found : acc_down_found;
    wire [10:0] m_down_cost  = take_down ? down_cost : acc_down_cost;
    wire [7:0]  m_down       = take_down ? new_down : acc_down;

    wire        link_up_valid   = m_pair_found | m_up_found;
    wire [7:0]  link_up_addr    = m_pair_found ? m_pair_up : m_up_found ? m_up : 8'd0;
    wire        link_down_valid = m_pair_found | (~m_up_found & m_down_found);
    wire [7:0]  link_down_addr  = m_pair_found ? m_pair_down : (~m_up_found & m_down_found) ? m_down : 8'd0;
    wire [31:0] link_entry      = {link_up_valid, link_up_addr, link_down_valid, link_down_addr,
                                   6'd1, 1'b0, res_row, 2'b00};
    wire        link_write      = array_valid & res_last;

    reg  [7:0]  link_addr;
    reg  [31:0] link_data;

    always @(posedge clk) begin
        if (array_valid) begin
            acc_pair_found <= m_pair_found;
            acc_pair_cost  <= m_pair_cost;
            acc_pair_up    <= m_pair_up;
            acc_pair_down  <= m_pair_down;
            acc_up_found   <= m_up_found;
            acc_up_cost    <= m_up_cost;
            acc_up         <= m_up;
            acc_down_found <= m_down_found;
            acc_down_cost  <= m_down_cost;
            acc_down       <= m_down;
        end
        if (link_write) begin
            link_addr <= res_addr;
            link_data <= link_entry;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lb_wr_en <= 4'd0;
        end else begin
            for (integer i = 0; i < 4; i = i + 1) begin
                lb_wr_en[i] <= link_write & (res_row[1:0] == i[1:0]);
            end
        end
    end

    assign lb_wr_addr = {4{link_addr}};
    assign lb_wr_data = {4{link_data}};
    assign lb_wr_mask = {128{1'b1}};

    // ------------------------------------------------------------------
    //  Counters, row floor and completion
    // ------------------------------------------------------------------

    assign done_now = active & seq_finished & ~ovs_busy & (links_written == center_total)
                    & (lb_wr_en == 4'd0) & (fr_en == 3'd0) & (rd_en_1 == 3'd0) & (rd_en_2 == 3'd0);

    // Lowest row with a read still to issue, counting the reads driven
    // now. Both cases of the slot advance are formed from registers and
    // picked last, because the loader needs the floor without delay.
    wire        active_next   = (active | restart) & ~done_now;
    wire        stay_pending  = ~left_zero[0] & ~(down_one & issue[0]);
    wire [5:0]  floor_stay    = ~entered     ? 6'd0 :
                                stay_pending ? up_row - 6'd2 :
                                (up_row == 6'd0) ? 6'd0 : up_row - 6'd1;
    wire        new_pending   = has_center & (n_c != 9'd0) & ~((n_c == 9'd1) & credit_ok[0]);
    wire [5:0]  floor_advance = (target == 6'd0) ? 6'd0 :
                                new_pending      ? target - 6'd2 :
                                                   target - 6'd1;
    wire [5:0]  seq_floor     = restart      ? 6'd0 :
                                ~active_next ? 6'd32 :
                                advance      ? floor_advance :
                                               floor_stay;
    wire        ovs_next      = ~restart & (ovs_go | (ovs_busy & ~(ovs_fire & ovs_last)));
    wire [5:0]  ovs_floor     = (cur_row == 5'd0) ? 6'd0 : {1'b0, cur_row} - 6'd1;
    wire [5:0]  floor_next    = (ovs_next & (ovs_floor < seq_floor)) ? ovs_floor : seq_floor;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active           <= 1'b1;
            links_written    <= 11'd0;
            finder_row_floor <= 6'd0;
            over_slot        <= 1'b0;
            finder_done      <= 1'b0;
        end else begin
            active           <= active_next;
            finder_row_floor <= floor_next;
            over_slot        <= ovs_go & ~restart;
            finder_done      <= done_now;
            if (restart) begin
                links_written <= 11'd0;
            end else begin
                links_written <= links_written + {10'd0, link_write};
            end
        end
    end

endmodule
