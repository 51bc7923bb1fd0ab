// ======================================================================
//  bank_read_fit.sv    fitter never uses a written-through hit bank word
// ======================================================================

module bank_read_fit_check (
    input wire clk,
    input wire rst_n,
    input wire bank_en,
    input wire bank_we
);

    // ------------------------------------------------------------------
    //  Reset first
    // ------------------------------------------------------------------

    reg first = 1'b1;

    always @(posedge clk) first <= 1'b0;
    always @* if (first) assume (!rst_n);

    // ------------------------------------------------------------------
    //  Written-through word in bank 3
    // ------------------------------------------------------------------

    // Set while the macro output of bank 3 would differ with its read
    // enable high during writes, and delayed like the wrapper's register.
    // Both start free, because the macro is not reset.
    reg written;
    reg written_q;

    always @(posedge clk) begin
        if (bank_en) written <= bank_we;
        written_q <= written;
    end

    // ------------------------------------------------------------------
    //  Signals
    // ------------------------------------------------------------------

    wire [1:0] phase          = seeder.u_slice_control.phase;
    wire       fitting        = seeder.u_slice_control.fitting;
    wire       walks_seen     = seeder.u_slice_control.walks_seen;
    wire       start_fit      = seeder.u_slice_control.start_fit;

    wire       walk_active    = seeder.u_chain_fitter.walk_active;
    wire [8:0] list_total     = seeder.u_chain_fitter.list_total;
    wire [8:0] list_next      = seeder.u_chain_fitter.list_next;
    wire [8:0] chains_started = seeder.u_chain_fitter.chains_started;
    wire [5:0] steps_0        = seeder.u_chain_fitter.steps_left[0];
    wire [5:0] steps_1        = seeder.u_chain_fitter.steps_left[1];
    wire       valid_0        = seeder.u_chain_fitter.entry_valid[0];
    wire       valid_1        = seeder.u_chain_fitter.entry_valid[1];
    wire       taken_0        = seeder.u_chain_fitter.entry_taken[0];
    wire       taken_1        = seeder.u_chain_fitter.entry_taken[1];
    wire       pending_0      = seeder.u_chain_fitter.entry_pending[0];
    wire       pending_1      = seeder.u_chain_fitter.entry_pending[1];
    wire       list_read_1    = seeder.u_chain_fitter.list_read_1;
    wire       list_read_2    = seeder.u_chain_fitter.list_read_2;
    wire       list_walker_1  = seeder.u_chain_fitter.list_walker_1;
    wire       list_walker_2  = seeder.u_chain_fitter.list_walker_2;
    wire       read_1         = seeder.u_chain_fitter.read_1;
    wire       read_2         = seeder.u_chain_fitter.read_2;
    wire [1:0] read_bank_1    = seeder.u_chain_fitter.read_bank_1;
    wire [1:0] read_bank_2    = seeder.u_chain_fitter.read_bank_2;
    wire       walks_done     = seeder.u_chain_fitter.walks_done;
    wire       walker_1       = seeder.u_chain_fitter.read_walker_1;
    wire       walker_2       = seeder.u_chain_fitter.read_walker_2;
    wire       first_1        = seeder.u_chain_fitter.read_first_1;
    wire       first_2        = seeder.u_chain_fitter.read_first_2;
    wire       capture        = seeder.u_chain_fitter.capture_valid;
    wire       capture_walker = seeder.u_chain_fitter.capture_walker;
    wire       capture_first  = seeder.u_chain_fitter.capture_first;
    wire       slot           = seeder.u_chain_fitter.slot;

    wire [1:0] open_count     = {1'b0, valid_0 & ~taken_0} + {1'b0, valid_1 & ~taken_1}
                              + {1'b0, pending_0} + {1'b0, pending_1};

    always @* begin
        // property
        if (read_2 && read_bank_2 == 2'd3) assert (!written_q);

        // read pipeline
        if (read_1 && read_bank_1 == 2'd3) assert (!written);
        if (read_1) assert (walk_active);
        if (read_2) assert (phase == 2'd3 && fitting);

        // walk state
        if (walk_active) assert (phase == 2'd3 && fitting && !walks_done);
        if (steps_0 != 6'd0 || steps_1 != 6'd0) assert (walk_active);
        if (walks_done) assert (phase == 2'd3 && fitting && !walk_active);
        if (phase == 2'd3) assert (fitting && !walks_seen);
        if (phase == 2'd3) assert ({1'b0, start_fit} + {1'b0, walk_active} + {1'b0, walks_done} == 2'd1);
        if (phase != 2'd3) assert (!start_fit && !walk_active && !walks_done);
        if (start_fit) assert (phase == 2'd3 && !walk_active && !read_1 && !read_2);
        if (start_fit || !walk_active) assert (open_count == 2'd0);

        // start-list entries
        assert (list_next <= list_total && chains_started <= list_next);
        if (walk_active) assert ({7'd0, open_count} == list_next - chains_started);
        assert (pending_0 == ((list_read_1 && !list_walker_1) || (list_read_2 && !list_walker_2)));
        assert (pending_1 == ((list_read_1 && list_walker_1) || (list_read_2 && list_walker_2)));
        if (list_read_1 && list_read_2) assert (list_walker_1 != list_walker_2);
        if (pending_0) assert (!valid_0);
        if (pending_1) assert (!valid_1);
        if (taken_0) assert (valid_0);
        if (taken_1) assert (valid_1);

        // first words of chains in flight, walkers alternating
        if (read_1) assert (walker_1 == !slot);
        if (read_2) assert (walker_2 == slot);
        if (capture) assert (capture_walker == !slot);
        if (read_1 && first_1) assert (walker_1 ? taken_1 : taken_0);
        if (read_2 && first_2) assert (walker_2 ? taken_1 : taken_0);
        if (capture && capture_first) assert (capture_walker ? taken_1 : taken_0);
        if (read_1 && first_1) assert (!(capture && capture_first));
    end

endmodule

bind seeder bank_read_fit_check u_bank_read_fit_check (
    .clk     (clk),
    .rst_n   (rst_n),
    .bank_en (hb_en[3]),
    .bank_we (hb_we[3])
);
