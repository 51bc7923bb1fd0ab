// ======================================================================
//  dir_hold.sv    loader directory writes never meet a later phase
// ======================================================================

module dir_hold_check (
    input wire clk,
    input wire rst_n,
    input wire dir_we,
    input wire dir_busy
);

    // ------------------------------------------------------------------
    //  Reset first
    // ------------------------------------------------------------------

    reg first = 1'b1;

    always @(posedge clk) first <= 1'b0;
    always @* if (first) assume (!rst_n);

    // ------------------------------------------------------------------
    //  Signals
    // ------------------------------------------------------------------

    wire [1:0] state         = seeder.u_hit_loader.state;
    wire       taken         = seeder.u_hit_loader.taken;
    wire       in_first      = seeder.u_hit_loader.in_first;
    wire       in_valid      = seeder.u_hit_loader.in_valid;
    wire       skid_valid    = seeder.u_hit_loader.skid_valid;
    wire       head_valid    = seeder.u_hit_loader.head_valid;
    wire       in_last       = seeder.u_hit_loader.in_word[31];
    wire       skid_last     = seeder.u_hit_loader.skid_word[31];
    wire       head_last     = seeder.u_hit_loader.head_word[31];
    wire       hit_ready     = seeder.u_hit_loader.hit_ready;
    wire       ended         = seeder.u_hit_loader.ended;
    wire       slice_loaded  = seeder.u_hit_loader.slice_loaded;
    wire [5:0] rows_complete = seeder.u_hit_loader.rows_complete;
    wire [8:0] dir_ptr       = seeder.u_hit_loader.dir_ptr;
    wire [1:0] queue_count   = seeder.u_hit_loader.queue_count;
    wire       cur_open      = seeder.u_hit_loader.cur_open;
    wire [7:0] cur_key       = seeder.u_hit_loader.cur_key;
    wire [7:0] key_0         = seeder.u_hit_loader.queue[0][23:16];
    wire [7:0] key_1         = seeder.u_hit_loader.queue[1][23:16];
    wire       prev_valid    = seeder.u_hit_loader.prev_valid;
    wire [7:0] prev_key      = {seeder.u_hit_loader.prev_row, seeder.u_hit_loader.prev_pad[7:5]};

    wire       active        = seeder.u_neighbor_finder.active;
    wire       entered       = seeder.u_neighbor_finder.entered;
    wire [5:0] up_row        = seeder.u_neighbor_finder.up_row;
    wire [5:0] target        = seeder.u_neighbor_finder.target;
    wire       finder_done   = seeder.u_neighbor_finder.finder_done;

    wire [1:0] phase         = seeder.u_slice_control.phase;
    wire       load_enable   = seeder.u_slice_control.load_enable;
    wire       loaded        = seeder.u_slice_control.loaded;

    always @* begin
        // property
        assert (!(dir_we && dir_busy));

        // loader input registers and state
        if (state == 2'd0) assert (!head_valid && !skid_valid && (!in_valid || (taken && in_first)));
        if (state == 2'd1) assert (!ended && !dir_ptr[8] && load_enable && phase == 2'd0);
        if (state == 2'd2) assert (!hit_ready && !taken && (!load_enable || slice_loaded));
        if (state == 2'd3) assert (!head_valid && !skid_valid && !in_valid && !taken && ended);
        if (taken) assert (load_enable && phase == 2'd0 && in_valid);
        if (hit_ready) assert (load_enable && (state == 2'd0 || state == 2'd1));
        if (head_valid && head_last) assert (!skid_valid && !in_valid);
        if (skid_valid && skid_last) assert (!in_valid);
        if (in_valid && in_last) assert (!hit_ready);
        if ((head_valid && head_last) || (skid_valid && skid_last) || (in_valid && in_last && !taken))
            assert (state == 2'd2);
        if (ended && !taken) assert (!in_valid && !skid_valid && !head_valid);
        if (slice_loaded) assert (phase == 2'd0 && !loaded && load_enable && state == 2'd2);

        // bin directory
        assert (dir_ptr <= 9'd256);
        assert (queue_count <= 2'd2);
        if (dir_ptr[8]) assert (queue_count == 2'd0 && !cur_open && ended);
        if (queue_count != 2'd0) assert ({1'b0, key_0} >= dir_ptr && cur_open && key_0 < cur_key);
        if (queue_count == 2'd2) assert (key_0 < key_1 && key_1 < cur_key);
        if (queue_count == 2'd0 && cur_open) assert ({1'b0, cur_key} >= dir_ptr);
        if (!ended && !cur_open) assert (queue_count == 2'd0 && dir_ptr == 9'd0);
        if (cur_open) assert (prev_valid && cur_key <= prev_key);
        assert (rows_complete <= 6'd32);
        if (rows_complete == 6'd32) assert (dir_ptr[8] && !dir_we && (state == 2'd0 || state == 2'd3));

        // finder row sequence
        if (entered) assert (target == up_row + 6'd1 && target <= 6'd34);
        else assert (target == 6'd0 && up_row == 6'd0);
        if (active && target >= 6'd32) assert (rows_complete == 6'd32);
        if (active && rows_complete == 6'd32) assert (!load_enable && !hit_ready && !taken);
        if (finder_done) assert (!active && rows_complete == 6'd32 && !load_enable && !hit_ready && !taken);

        // slice control
        if (loaded) assert (!load_enable && phase == 2'd0);
        if (load_enable) assert (phase == 2'd0);
        if (phase != 2'd0)
            assert (!active && !finder_done && rows_complete == 6'd32 && dir_ptr[8] && !dir_we
                    && !load_enable && !hit_ready && !taken);
    end

endmodule

bind seeder dir_hold_check u_dir_hold_check (.clk(clk), .rst_n(rst_n), .dir_we(dir_we), .dir_busy(dir_busy));
