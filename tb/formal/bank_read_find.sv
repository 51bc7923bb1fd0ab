// ======================================================================
//  bank_read_find.sv    finder reads never meet a loader bank write
// ======================================================================

module bank_read_find_check (
    input wire         clk,
    input wire         find_clk,
    input wire         rst_n,
    input wire [3:0]   bank_en,
    input wire [3:0]   bank_we,
    input wire [31:0]  bank_addr,
    input wire [127:0] bank_wdata,
    input wire [95:0]  read_data,
    input wire [287:0] row_count,
    input wire [35:0]  bank_fill
);

    // ------------------------------------------------------------------
    //  Reset first
    // ------------------------------------------------------------------

    reg first = 1'b1;

    always @(posedge clk) first <= 1'b0;
    always @* if (first) reset_first: assume (!rst_n);

    // ------------------------------------------------------------------
    //  Written-through word in bank 3
    // ------------------------------------------------------------------

    // Set while the macro output of bank 3 would differ with its read
    // enable high during writes, and delayed like the wrapper's register.
    // Both start free, because the macro is not reset.
    reg written;
    reg written_q;

    always @(posedge clk) begin
        if (bank_en[3]) written <= bank_we[3];
        written_q <= written;
    end

    // ------------------------------------------------------------------
    //  Row field of one free bank address
    // ------------------------------------------------------------------

    // The address and bank are free at the start and then held, so the
    // checks on them cover every word of every bank.
    reg [1:0] track_bank;
    reg [7:0] track_addr;
    reg [4:0] track_row;

    always @(posedge clk) begin
        track_bank <= track_bank;
        track_addr <= track_addr;
        if (bank_en[track_bank] && bank_we[track_bank] && bank_addr[track_bank*8 +: 8] == track_addr)
            track_row <= bank_wdata[track_bank*32 + 1 +: 5];
    end

    // ------------------------------------------------------------------
    //  Rows of the reads in flight
    // ------------------------------------------------------------------

    reg [4:0] center_row_1;
    reg [4:0] center_row_2;

    always @(posedge find_clk) begin
        center_row_1 <= seeder.u_neighbor_finder.fr_row[9:5];
        center_row_2 <= center_row_1;
    end

    // A center read returns the row it was issued for. This holds because
    // its address lies in the row's range (checked below at issue), the
    // bank has no write in that cycle (the property) and the tracked word
    // check holds for every address.
    always @* begin
        if (seeder.u_neighbor_finder.rd_en_2[1]) center_data: assume (read_data[37:33] == center_row_2);
    end

    // ------------------------------------------------------------------
    //  Row table sums
    // ------------------------------------------------------------------

    // count and first address of each row in its bank, rows 32 to 35 empty
    wire [11:0] count_of [0:35];
    wire [11:0] start_of [0:35];

    genvar g;
    generate
        for (g = 0; g < 36; g = g + 1) begin : g_row
            if (g < 32) begin : g_count
                assign count_of[g] = {3'd0, row_count[g*9 +: 9]};
            end else begin : g_empty
                assign count_of[g] = 12'd0;
            end
            if (g < 4) begin : g_base
                assign start_of[g] = 12'd0;
            end else begin : g_next
                assign start_of[g] = start_of[g-4] + count_of[g-4];
            end
        end
    endgenerate

    // ------------------------------------------------------------------
    //  Signals
    // ------------------------------------------------------------------

    wire [1:0] phase          = seeder.u_slice_control.phase;
    wire       load_enable    = seeder.u_slice_control.load_enable;
    wire       loaded         = seeder.u_slice_control.loaded;

    wire [1:0] state          = seeder.u_hit_loader.state;
    wire       taken          = seeder.u_hit_loader.taken;
    wire       in_first       = seeder.u_hit_loader.in_first;
    wire       in_valid       = seeder.u_hit_loader.in_valid;
    wire       skid_valid     = seeder.u_hit_loader.skid_valid;
    wire       head_valid     = seeder.u_hit_loader.head_valid;
    wire       in_last        = seeder.u_hit_loader.in_word[31];
    wire       skid_last      = seeder.u_hit_loader.skid_word[31];
    wire       head_last      = seeder.u_hit_loader.head_word[31];
    wire [4:0] in_row         = seeder.u_hit_loader.in_word[30:26];
    wire [4:0] head_row       = seeder.u_hit_loader.head_word[30:26];
    wire       hit_ready      = seeder.u_hit_loader.hit_ready;
    wire       ended          = seeder.u_hit_loader.ended;
    wire       slice_loaded   = seeder.u_hit_loader.slice_loaded;
    wire [5:0] rows_complete  = seeder.u_hit_loader.rows_complete;
    wire       store          = seeder.u_hit_loader.store;
    wire       in_order       = seeder.u_hit_loader.in_order;
    wire       prev_valid     = seeder.u_hit_loader.prev_valid;
    wire [4:0] prev_row       = seeder.u_hit_loader.prev_row;
    wire       ld_we          = seeder.u_hit_loader.ld_we;
    wire [1:0] ld_bank        = seeder.u_hit_loader.ld_bank;
    wire [7:0] ld_addr        = seeder.u_hit_loader.ld_addr;
    wire [4:0] ld_row         = seeder.u_hit_loader.ld_wdata[5:1];

    wire       active         = seeder.u_neighbor_finder.active;
    wire       finder_done    = seeder.u_neighbor_finder.finder_done;
    wire       restart        = seeder.u_neighbor_finder.restart;
    wire       entered        = seeder.u_neighbor_finder.entered;
    wire [5:0] up_row         = seeder.u_neighbor_finder.up_row;
    wire [5:0] target         = seeder.u_neighbor_finder.target;
    wire [31:0] target_hot    = seeder.u_neighbor_finder.target_hot;
    wire       advanced       = seeder.u_neighbor_finder.advanced;
    wire [8:0] count_seen     = seeder.u_neighbor_finder.count_seen;
    wire       zero_seen      = seeder.u_neighbor_finder.zero_seen;
    wire       one_seen       = seeder.u_neighbor_finder.one_seen;
    wire [8:0] n_p            = seeder.u_neighbor_finder.n_p;
    wire [8:0] n_d            = seeder.u_neighbor_finder.n_d;
    wire [8:0] n_c            = seeder.u_neighbor_finder.n_c;
    wire [8:0] n_u            = seeder.u_neighbor_finder.n_u;
    wire [8:0] base_p         = seeder.u_neighbor_finder.base_p;
    wire [8:0] base_d         = seeder.u_neighbor_finder.base_d;
    wire [8:0] base_c         = seeder.u_neighbor_finder.base_c;
    wire [8:0] base_u         = seeder.u_neighbor_finder.base_u;
    wire [2:0] left_zero      = seeder.u_neighbor_finder.left_zero;
    wire       down_one       = seeder.u_neighbor_finder.down_one;
    wire [5:0] floor          = seeder.u_neighbor_finder.finder_row_floor;
    wire [2:0] read_next      = seeder.u_neighbor_finder.read_next;
    wire [1:0] ovs_issue      = seeder.u_neighbor_finder.ovs_issue;
    wire [2:0] fr_en          = seeder.u_neighbor_finder.fr_en;
    wire [14:0] fr_row        = seeder.u_neighbor_finder.fr_row;
    wire [23:0] fr_addr       = seeder.u_neighbor_finder.fr_addr;
    wire [2:0] rd_en_1        = seeder.u_neighbor_finder.rd_en_1;
    wire [2:0] rd_en_2        = seeder.u_neighbor_finder.rd_en_2;
    wire [2:0] rd_ovs_0       = seeder.u_neighbor_finder.rd_ovs_0;
    wire [2:0] rd_ovs_1       = seeder.u_neighbor_finder.rd_ovs_1;
    wire [2:0] rd_ovs_2       = seeder.u_neighbor_finder.rd_ovs_2;
    wire [23:0] rd_addr_1     = seeder.u_neighbor_finder.rd_addr_1;
    wire [23:0] rd_addr_2     = seeder.u_neighbor_finder.rd_addr_2;
    wire [5:0] role_bank_1    = seeder.u_bin_crossbar.role_bank_1;
    wire [5:0] role_bank_2    = seeder.u_bin_crossbar.role_bank_2;
    wire       cur_valid      = seeder.u_neighbor_finder.cur_valid;
    wire [4:0] cur_row        = seeder.u_neighbor_finder.cur_row;
    wire [1:0] cand_none      = seeder.u_neighbor_finder.cand_none;
    wire       ovs_busy       = seeder.u_neighbor_finder.ovs_busy;
    wire [1:0] ovs_over       = seeder.u_neighbor_finder.ovs_over;
    wire [2:0] ovs_need_0     = seeder.u_neighbor_finder.ovs_need[0];
    wire [2:0] ovs_need_1     = seeder.u_neighbor_finder.ovs_need[1];
    wire [2:0] ovs_issued_0   = seeder.u_neighbor_finder.ovs_issued[0];
    wire [2:0] ovs_issued_1   = seeder.u_neighbor_finder.ovs_issued[1];
    wire       snap_fire      = seeder.u_neighbor_finder.snap_fire;
    wire [10:0] links_written = seeder.u_neighbor_finder.links_written;
    wire [10:0] center_total  = seeder.u_neighbor_finder.center_total;
    wire [4:0] center_head    = seeder.u_neighbor_finder.center_head[30:26];
    wire [4:0] center_second  = seeder.u_neighbor_finder.center_second[30:26];
    wire [14:0] center_fill   = seeder.u_neighbor_finder.queue_fill[1];
    wire [13:0] center_read   = seeder.u_neighbor_finder.read_place[1];
    wire [13:0] center_write  = seeder.u_neighbor_finder.write_place[1];
    wire [4:0] credit_0       = seeder.u_neighbor_finder.credit[0];
    wire [4:0] credit_1       = seeder.u_neighbor_finder.credit[1];
    wire [4:0] credit_2       = seeder.u_neighbor_finder.credit[2];
    wire [14:0] fill_0        = seeder.u_neighbor_finder.queue_fill[0];
    wire [14:0] fill_2        = seeder.u_neighbor_finder.queue_fill[2];

    wire [8:0] left_0         = seeder.u_neighbor_finder.left[0];
    wire [8:0] left_1         = seeder.u_neighbor_finder.left[1];
    wire [8:0] left_2         = seeder.u_neighbor_finder.left[2];
    wire [7:0] ptr_0          = seeder.u_neighbor_finder.ptr[0];
    wire [7:0] ptr_1          = seeder.u_neighbor_finder.ptr[1];
    wire [7:0] ptr_2          = seeder.u_neighbor_finder.ptr[2];

    wire [3:0] match_down     = {seeder.u_neighbor_finder.win_flags[3][3], seeder.u_neighbor_finder.win_flags[2][3],
                                 seeder.u_neighbor_finder.win_flags[1][3], seeder.u_neighbor_finder.win_flags[0][3]};
    wire [2:0] match_down_top = {seeder.u_neighbor_finder.win_flags[6][3], seeder.u_neighbor_finder.win_flags[5][3],
                                 seeder.u_neighbor_finder.win_flags[4][3]};
    wire       match_head     = seeder.u_neighbor_finder.head_flags[0][3];
    wire [3:0] match_up       = {seeder.u_neighbor_finder.win_flags[10][3], seeder.u_neighbor_finder.win_flags[9][3],
                                 seeder.u_neighbor_finder.win_flags[8][3], seeder.u_neighbor_finder.win_flags[7][3]};
    wire [2:0] match_up_top   = {seeder.u_neighbor_finder.win_flags[13][3], seeder.u_neighbor_finder.win_flags[12][3],
                                 seeder.u_neighbor_finder.win_flags[11][3]};
    wire       match_up_head  = seeder.u_neighbor_finder.head_flags[1][3];
    wire [5:0] cand_down      = seeder.u_neighbor_finder.cand_row[0];
    wire [5:0] cand_up        = seeder.u_neighbor_finder.cand_row[1];
    wire [8:0] fill_bank_0    = bank_fill[8:0];
    wire [8:0] fill_bank_1    = bank_fill[17:9];
    wire [8:0] fill_bank_2    = bank_fill[26:18];
    wire [8:0] fill_bank_3    = bank_fill[35:27];
    wire [8:0] fill_ld        = bank_fill[ld_bank*9 +: 9];
    wire [1:0] queue_count    = seeder.u_hit_loader.queue_count;
    wire [8:0] dir_ptr        = seeder.u_hit_loader.dir_ptr;
    wire       dir_we         = seeder.u_hit_loader.dir_we;
    wire       cur_open       = seeder.u_hit_loader.cur_open;
    wire [7:0] cur_key        = seeder.u_hit_loader.cur_key;
    wire [7:0] key_0          = seeder.u_hit_loader.queue[0][23:16];
    wire [7:0] key_1          = seeder.u_hit_loader.queue[1][23:16];
    wire [7:0] prev_key       = {seeder.u_hit_loader.prev_row, seeder.u_hit_loader.prev_pad[7:5]};

    wire [4:0] row_eff_0      = seeder.u_neighbor_finder.row_eff[0];
    wire [4:0] row_eff_1      = seeder.u_neighbor_finder.row_eff[1];
    wire [4:0] row_eff_2      = seeder.u_neighbor_finder.row_eff[2];

    wire       valid_d        = seeder.u_neighbor_finder.u_pair_array.valid_d;
    wire       valid_a        = seeder.u_neighbor_finder.u_pair_array.valid_a;
    wire       valid_b        = seeder.u_neighbor_finder.u_pair_array.valid_b;
    wire       valid_c        = seeder.u_neighbor_finder.u_pair_array.valid_c;
    wire       valid_out      = seeder.u_neighbor_finder.u_pair_array.out_valid;
    wire       last_d         = seeder.u_neighbor_finder.u_pair_array.tag_d[29];
    wire       last_a         = seeder.u_neighbor_finder.u_pair_array.tag_a[29];
    wire       last_b         = seeder.u_neighbor_finder.u_pair_array.tag_b[29];
    wire       last_c         = seeder.u_neighbor_finder.u_pair_array.tag_c[29];
    wire       last_out       = seeder.u_neighbor_finder.u_pair_array.out_tag[29];

    // ------------------------------------------------------------------
    //  Derived values
    // ------------------------------------------------------------------

    // rows of the reads driven now, as the next fr_row
    wire [4:0] next_row_0     = ovs_issue[0] ? cur_row - 5'd1 : row_eff_0;
    wire [4:0] next_row_1     = row_eff_1;
    wire [4:0] next_row_2     = ovs_issue[1] ? cur_row + 5'd1 : row_eff_2;

    wire [4:0] read_row_0     = fr_row[4:0];
    wire [4:0] read_row_1     = fr_row[9:5];
    wire [4:0] read_row_2     = fr_row[14:10];

    // slot rows below the up row; a slot below row 0 is empty
    wire       has_p          = entered && up_row >= 6'd3;
    wire       has_d          = entered && up_row >= 6'd2;
    wire       has_c          = entered && up_row >= 6'd1;
    wire [5:0] row_p          = up_row - 6'd3;
    wire [5:0] row_d          = up_row - 6'd2;
    wire [5:0] row_c          = up_row - 6'd1;

    // center queue entries and their places
    wire [4:0] center_entry [0:13];

    generate
        for (g = 0; g < 14; g = g + 1) begin : g_center
            assign center_entry[g] = seeder.u_neighbor_finder.queue[g][30:26];
        end
    endgenerate

    function automatic one_hot;
        input [14:0] value;
        begin
            one_hot = (value != 15'd0) && ((value & (value - 15'd1)) == 15'd0);
        end
    endfunction

    // queue fills as numbers, one-hot places, center rows
    integer    k;
    reg  [4:0] center_count;
    reg  [4:0] count_0;
    reg  [4:0] count_2;
    reg  [3:0] center_place;
    reg  [4:0] offset;
    reg        one_hot_ok;
    reg        rows_ok;
    reg        counted_ok;

    always @* begin
        center_count = 5'd0;
        count_0      = 5'd0;
        count_2      = 5'd0;
        center_place = 4'd0;
        for (k = 0; k < 15; k = k + 1) begin
            if (center_fill[k]) center_count = k[4:0];
            if (fill_0[k]) count_0 = k[4:0];
            if (fill_2[k]) count_2 = k[4:0];
        end
        for (k = 0; k < 14; k = k + 1) if (center_read[k]) center_place = k[3:0];
        one_hot_ok = one_hot(center_fill) && one_hot(fill_0) && one_hot(fill_2)
                  && one_hot({1'b0, center_read}) && one_hot({1'b0, center_write});
        rows_ok    = 1'b1;
        for (k = 0; k < 14; k = k + 1) begin
            offset = (k[4:0] >= {1'b0, center_place}) ? k[4:0] - {1'b0, center_place}
                                                      : k[4:0] + 5'd14 - {1'b0, center_place};
            if (offset < center_count) rows_ok = rows_ok && {1'b0, center_entry[k]} < up_row;
        end
        counted_ok = 1'b1;
        for (k = 0; k < 32; k = k + 1)
            if (count_of[k] != 12'd0) counted_ok = counted_ok && prev_valid && k[4:0] <= prev_row;
    end

    // write place is the read place plus the fill
    reg [27:0] write_expected;

    always @* begin
        write_expected = {center_read, center_read} << center_count;
    end

    wire [11:0] centers_open = {3'd0, left_1} + {11'd0, fr_en[1]} + {11'd0, rd_en_1[1]} + {11'd0, rd_en_2[1]}
                             + {7'd0, center_count} + {11'd0, cur_valid} + {11'd0, snap_fire}
                             + {11'd0, valid_d & last_d} + {11'd0, valid_a & last_a} + {11'd0, valid_b & last_b}
                             + {11'd0, valid_c & last_c} + {11'd0, valid_out & last_out};

    wire [5:0] seq_floor      = !active ? 6'd32 : !entered ? 6'd0 : !left_zero[0] ? up_row - 6'd2
                              : (up_row == 6'd0) ? 6'd0 : up_row - 6'd1;
    wire [5:0] ovs_floor      = (cur_row == 5'd0) ? 6'd0 : {1'b0, cur_row} - 6'd1;
    wire [5:0] floor_expected = (ovs_busy && ovs_floor < seq_floor) ? ovs_floor : seq_floor;

    wire       bump           = ld_we && !target[5] && ld_row == target[4:0];

    // Centers counted so far. In the up row's bank the lower rows end at
    // base_u, and in every other bank at the end of its slot row, so the
    // total needs no sum over the row table.
    wire [9:0]  slot_end_u    = {1'b0, base_u} + {1'b0, n_u};
    wire [9:0]  slot_end_c    = {1'b0, base_c} + {1'b0, n_c};
    wire [9:0]  slot_end_d    = {1'b0, base_d} + {1'b0, n_d};
    wire [9:0]  slot_end_p    = {1'b0, base_p} + {1'b0, n_p};
    wire [11:0] slot_sum      = {3'd0, base_u} + {2'd0, slot_end_c} + {2'd0, slot_end_d} + {2'd0, slot_end_p};

    // ------------------------------------------------------------------
    //  Checks
    // ------------------------------------------------------------------

    always @* begin
        // property: no finder read meets a loader write of its bank
        if (fr_en[0] && ld_we) collide_down: assert (read_row_0 < ld_row && {1'b0, read_row_0} + 6'd4 > {1'b0, ld_row});
        if (fr_en[1] && ld_we) collide_center: assert (read_row_1 < ld_row && {1'b0, read_row_1} + 6'd4 > {1'b0, ld_row});
        if (fr_en[2] && ld_we) collide_up: assert (read_row_2 < ld_row && {1'b0, read_row_2} + 6'd4 > {1'b0, ld_row});

        // property: no use of a written-through word of bank 3
        if (rd_en_2[0] && role_bank_2[1:0] == 2'd3) through_down: assert (!written_q);
        if (rd_en_2[1] && role_bank_2[3:2] == 2'd3) through_center: assert (!written_q);
        if (rd_en_2[2] && role_bank_2[5:4] == 2'd3) through_up: assert (!written_q);
        if (rd_en_1[0] && role_bank_1[1:0] == 2'd3) written_down: assert (!written);
        if (rd_en_1[1] && role_bank_1[3:2] == 2'd3) written_center: assert (!written);
        if (rd_en_1[2] && role_bank_1[5:4] == 2'd3) written_up: assert (!written);
        if (fr_en != 3'd0) phase_issue: assert (phase == 2'd0);
        if (rd_en_1 != 3'd0) phase_first: assert (phase == 2'd0);
        if (rd_en_2 != 3'd0) phase_second: assert (phase == 2'd0);

        // reads driven now lie between the floor and the loader's row
        if (read_next[0]) bound_down: assert ({1'b0, next_row_0} >= floor && (rows_complete == 6'd32 || {1'b0, next_row_0} < rows_complete));
        if (read_next[1]) bound_center: assert ({1'b0, next_row_1} >= floor && (rows_complete == 6'd32 || {1'b0, next_row_1} < rows_complete));
        if (read_next[2]) bound_up: assert ({1'b0, next_row_2} >= floor && (rows_complete == 6'd32 || {1'b0, next_row_2} < rows_complete));
        if (store) store_floor: assert (rows_complete == {1'b0, head_row} && {1'b0, head_row} < floor + 6'd4);

        // tracked word
        if (track_addr < bank_fill[track_bank*9 +: 9] && !(ld_we && ld_bank == track_bank && ld_addr == track_addr))
            track_range: assert (track_row[1:0] == track_bank && start_of[track_row] <= {4'd0, track_addr}
                    && {4'd0, track_addr} < start_of[track_row] + count_of[track_row]);

        // center reads inside their row
        if (fr_en[1]) center_range: assert (start_of[read_row_1] <= {4'd0, fr_addr[15:8]}
                              && {4'd0, fr_addr[15:8]} < start_of[read_row_1] + count_of[read_row_1]);

        // loader input registers and state
        if (state == 2'd0) state_armed: assert (!head_valid && !skid_valid && (!in_valid || (taken && in_first)));
        if (state == 2'd1) state_loading: assert (!ended && !dir_ptr[8] && load_enable && phase == 2'd0);
        if (state == 2'd2) state_closing: assert (!hit_ready && !taken && (!load_enable || slice_loaded));
        if (state == 2'd3) state_done: assert (!head_valid && !skid_valid && !in_valid && !taken && ended && rows_complete == 6'd32);
        if (taken) taken_input: assert (load_enable && phase == 2'd0 && in_valid && in_first == (state == 2'd0));
        if (hit_ready) ready_input: assert (load_enable && (state == 2'd0 || state == 2'd1));
        if (head_valid && head_last) last_head: assert (!skid_valid && !in_valid);
        if (skid_valid && skid_last) last_skid: assert (!in_valid);
        if (in_valid && in_last) last_input: assert (!hit_ready);
        if ((head_valid && head_last) || (skid_valid && skid_last) || (in_valid && in_last && !taken))
            last_closing: assert (state == 2'd2);
        if (ended && !taken) ended_empty: assert (!in_valid && !skid_valid && !head_valid);
        if (slice_loaded) loaded_closing: assert (phase == 2'd0 && !loaded && load_enable && state == 2'd2);
        complete_range: assert (rows_complete <= 6'd32);
        if (rows_complete == 6'd32) complete_done: assert (dir_ptr[8] && !dir_we && (state == 2'd0 || state == 2'd3) && !ld_we);
        if (loaded) loaded_idle: assert (!load_enable && phase == 2'd0);
        if (load_enable) enable_phase: assert (phase == 2'd0);

        // bin directory
        directory_range: assert (dir_ptr <= 9'd256);
        pending_range: assert (queue_count <= 2'd2);
        if (dir_ptr[8]) directory_done: assert (queue_count == 2'd0 && !cur_open && ended);
        if (queue_count != 2'd0) pending_first: assert ({1'b0, key_0} >= dir_ptr && cur_open && key_0 < cur_key);
        if (queue_count == 2'd2) pending_second: assert (key_0 < key_1 && key_1 < cur_key);
        if (queue_count == 2'd0 && cur_open) open_key: assert ({1'b0, cur_key} >= dir_ptr);
        if (!ended && !cur_open) directory_start: assert (queue_count == 2'd0 && dir_ptr == 9'd0);
        if (cur_open) open_previous: assert (prev_valid && cur_key <= prev_key);

        // loader rows and fill levels
        if (state != 2'd0 && rows_complete != 6'd32) begin
            rows_held: assert (head_valid || prev_valid);
            if (head_valid && prev_valid) rows_both: assert (rows_complete == {1'b0, (prev_row > head_row) ? prev_row : head_row});
            if (head_valid && !prev_valid) rows_head: assert (rows_complete == {1'b0, head_row});
            if (!head_valid && prev_valid) rows_previous: assert (rows_complete == {1'b0, prev_row});
        end
        if (state == 2'd0 && rows_complete != 6'd32) rows_armed: assert (rows_complete == 6'd0 && !prev_valid && active && !entered);
        if (prev_valid && rows_complete != 6'd32) previous_bound: assert ({1'b0, prev_row} <= rows_complete);
        rows_counted: assert (counted_ok);
        fill_sum: assert ({3'd0, fill_bank_0} == start_of[32] && {3'd0, fill_bank_1} == start_of[33] && {3'd0, fill_bank_2} == start_of[34] && {3'd0, fill_bank_3} == start_of[35]);
        fill_range: assert (fill_bank_0 <= 9'd256 && fill_bank_1 <= 9'd256 && fill_bank_2 <= 9'd256 && fill_bank_3 <= 9'd256);
        if (ld_we) write_previous: assert (phase == 2'd0 && prev_valid && ld_row == prev_row && ld_bank == ld_row[1:0]
                           && {1'b0, ld_addr} + 9'd1 == fill_ld && count_of[ld_row] != 12'd0);

        // finder state
        if (phase != 2'd0) phase_finder: assert (!active && !finder_done && rows_complete == 6'd32 && dir_ptr[8] && !dir_we
                                   && !load_enable && !hit_ready && !taken);
        if (active && target >= 6'd32) target_complete: assert (rows_complete == 6'd32);
        if (active && rows_complete == 6'd32) complete_closed: assert (!load_enable && !hit_ready && !taken);
        if (finder_done) done_idle: assert (!active && rows_complete == 6'd32 && !load_enable && !hit_ready && !taken);
        if (!active) idle_reads: assert (fr_en == 3'd0 && rd_en_1 == 3'd0 && rd_en_2 == 3'd0 && !ovs_busy && left_zero == 3'b111
                             && !cur_valid && !snap_fire);
        if (!active && rows_complete != 6'd32) idle_phase: assert (phase == 2'd0);
        if (entered) entered_target: assert (target == up_row + 6'd1 && up_row <= 6'd33);
        else start_slots: assert (target == 6'd0 && up_row == 6'd0 && left_zero == 3'b111 && n_p == 9'd0 && n_d == 9'd0
                     && n_c == 9'd0 && n_u == 9'd0 && base_p == 9'd0 && base_d == 9'd0 && base_c == 9'd0
                     && base_u == 9'd0 && center_total == 11'd0);
        if (active && entered && rows_complete != 6'd32) up_complete: assert (up_row < rows_complete);
        if (entered && up_row == 6'd33) finished_streams: assert (left_zero == 3'b111);
        target_select: assert (target_hot == ((target < 6'd32) ? (32'd1 << target) : 32'd0));
        if (active && !advanced) target_count: assert ({3'd0, count_seen} + {11'd0, bump} == count_of[target] && zero_seen == (count_seen == 9'd0)
                                         && one_seen == (count_seen == 9'd1));
        if (active) slot_up: assert ({3'd0, n_u} == (entered ? count_of[up_row] : 12'd0) && {3'd0, base_u} == (entered ? start_of[up_row] : 12'd0));
        if (active) slot_center: assert ({3'd0, n_c} == (has_c ? count_of[row_c] : 12'd0) && {3'd0, base_c} == (has_c ? start_of[row_c] : 12'd0));
        if (active) slot_down: assert ({3'd0, n_d} == (has_d ? count_of[row_d] : 12'd0) && {3'd0, base_d} == (has_d ? start_of[row_d] : 12'd0));
        if (active) slot_previous: assert ({3'd0, n_p} == (has_p ? count_of[row_p] : 12'd0) && {3'd0, base_p} == (has_p ? start_of[row_p] : 12'd0));
        slot_ends: assert (slot_end_u <= 10'd256 && slot_end_c <= 10'd256 && slot_end_d <= 10'd256 && slot_end_p <= 10'd256);

        // role streams
        left_flags: assert (left_zero[0] == (left_0 == 9'd0) && left_zero[1] == (left_1 == 9'd0) && left_zero[2] == (left_2 == 9'd0));
        down_flag: assert (down_one == (left_0 == 9'd1));
        if (!left_zero[0]) stream_down: assert (has_d && {3'd0, left_0} <= count_of[row_d] && {4'd0, ptr_0} + {3'd0, left_0} == start_of[row_d] + count_of[row_d]);
        if (!left_zero[1]) stream_center: assert (has_c && {3'd0, left_1} <= count_of[row_c] && {4'd0, ptr_1} + {3'd0, left_1} == start_of[row_c] + count_of[row_c]);
        if (!left_zero[2]) stream_up: assert (entered && {3'd0, left_2} <= count_of[up_row] && {4'd0, ptr_2} + {3'd0, left_2} == start_of[up_row] + count_of[up_row]);
        floor_value: assert (floor == floor_expected);

        // queues and credits
        ring_places: assert (center_write == write_expected[27:14]);
        fill_flags: assert (one_hot_ok && center_count <= 5'd14 && count_0 <= 5'd14 && count_2 <= 5'd14);
        credit_range: assert (credit_0 <= 5'd14 && credit_1 <= 5'd14 && credit_2 <= 5'd14);
        credit_down: assert ({2'd0, credit_0} == {2'd0, count_0} + {6'd0, fr_en[0] & !rd_ovs_0[0]} + {6'd0, rd_en_1[0] & !rd_ovs_1[0]} + {6'd0, rd_en_2[0] & !rd_ovs_2[0]});
        credit_center: assert ({2'd0, credit_1} == {2'd0, center_count} + {6'd0, fr_en[1]} + {6'd0, rd_en_1[1]} + {6'd0, rd_en_2[1]});
        credit_up: assert ({2'd0, credit_2} == {2'd0, count_2} + {6'd0, fr_en[2] & !rd_ovs_0[2]} + {6'd0, rd_en_1[2] & !rd_ovs_1[2]} + {6'd0, rd_en_2[2] & !rd_ovs_2[2]});
        over_enable: assert ((rd_ovs_0 & ~fr_en) == 3'd0 && (rd_ovs_1 & ~rd_en_1) == 3'd0 && (rd_ovs_2 & ~rd_en_2) == 3'd0);
        over_roles: assert (rd_ovs_0[1] == 1'b0 && rd_ovs_1[1] == 1'b0 && rd_ovs_2[1] == 1'b0);

        // center rows
        queue_rows: assert (rows_ok);
        if (center_count != 5'd0) head_row_bound: assert ({1'b0, center_head} < up_row);
        if (center_count > 5'd1) second_row_bound: assert ({1'b0, center_second} < up_row);
        if (fr_en[1]) issue_row: assert (has_c && {1'b0, read_row_1} < up_row);
        if (rd_en_1[1]) flight_row_first: assert ({1'b0, center_row_1} < up_row);
        if (rd_en_2[1]) flight_row_second: assert ({1'b0, center_row_2} < up_row);
        if (cur_valid) current_row: assert (entered && {1'b0, cur_row} < up_row);
        if (cur_valid) current_none: assert (cand_none[0] == (cur_row == 5'd0));
        if (cur_valid && cand_none[0]) bottom_match: assert (match_down == 4'd0 && match_down_top == 3'd0 && !match_head);
        if (cur_valid) candidate_rows: assert (cand_down == {1'b0, cur_row} - 6'd1 && cand_up == {1'b0, cur_row} + 6'd1 && !cand_none[1]);

        // a row 31 center has no up candidate row
        if (cur_valid && cur_row == 5'd31) top_match: assert (match_up == 4'd0 && match_up_top == 3'd0 && !match_up_head);

        // over-slot groups
        if (ovs_busy) over_busy: assert (cur_valid && active && !snap_fire);
        over_issued: assert (ovs_issued_0 <= ovs_need_0 && ovs_issued_1 <= ovs_need_1);
        over_need: assert (ovs_need_0 <= 3'd3 && ovs_need_1 <= 3'd3);
        if (ovs_need_0 != 3'd0) over_down: assert (ovs_over[0]);
        if (ovs_need_1 != 3'd0) over_up: assert (ovs_over[1]);
        if (ovs_busy && ovs_over[0]) over_bottom: assert (!cand_none[0]);
        if (ovs_busy && ovs_over[1]) over_top: assert (cur_row != 5'd31);

        // every center ends in exactly one link write
        if (active) links_open: assert ({1'b0, center_total} == {1'b0, links_written} + centers_open);
        else links_idle: assert (centers_open == 12'd0);
        links_total: assert ({1'b0, center_total} == slot_sum);
    end

endmodule

bind seeder bank_read_find_check u_bank_read_find_check (
    .clk        (clk),
    .find_clk   (find_clk),
    .rst_n      (rst_n),
    .bank_en    (hb_en),
    .bank_we    (hb_we),
    .bank_addr  (hb_addr),
    .bank_wdata (hb_wdata),
    .read_data  (fr_rdata),
    .row_count  (row_count),
    .bank_fill  (bank_fill)
);
