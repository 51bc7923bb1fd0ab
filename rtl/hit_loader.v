// ======================================================================
//  hit_loader.v    hit input, hit bank writes, row table, bin directory
// ======================================================================

module hit_loader (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         load_enable,

    input  wire         hit_valid,
    input  wire [47:0]  hit_data,
    output reg          hit_ready,

    input  wire [5:0]   finder_row_floor,

    output reg          slice_start,
    output reg          slice_loaded,
    output reg          hit_stored,
    output reg          hit_dropped,
    output reg  [5:0]   rows_complete,
    output wire [287:0] row_count,
    output wire [35:0]  bank_fill,

    output reg          ld_we,
    output reg  [1:0]   ld_bank,
    output reg  [7:0]   ld_addr,
    output reg  [31:0]  ld_wdata,

    output reg          dir_we,
    output reg  [7:0]   dir_addr,
    output reg  [15:0]  dir_wdata,
    input  wire         dir_busy
);

    localparam [1:0] ARMED   = 2'd0;
    localparam [1:0] LOADING = 2'd1;
    localparam [1:0] CLOSING = 2'd2;
    localparam [1:0] DONE    = 2'd3;

    localparam [15:0] EMPTY_BIN = 16'hFF00;


    // ------------------------------------------------------------------
    //  Input register
    // ------------------------------------------------------------------

    // last, row, pad, time, charge class, flags
    wire [31:0] port_word = {hit_data[47:24], hit_data[23:20], hit_data[11:8]};
    wire        port_last = hit_data[47];

    wire unused_hit_bits = ^{hit_data[19:12], hit_data[7:0]};

    reg  [1:0]  state;
    reg         enable_dropped;
    wire        accept = hit_valid & hit_ready;

    reg         in_valid;
    reg  [31:0] in_word;
    reg         in_first;
    reg         taken;

    wire        in_last     = in_word[31];
    wire [4:0]  in_row      = in_word[30:26];
    wire        first_taken = taken & in_first;
    wire        last_taken  = taken & in_last;

    // ------------------------------------------------------------------
    //  Head and skid registers
    // ------------------------------------------------------------------

    reg         head_valid;
    reg  [31:0] head_word;
    reg         skid_valid;
    reg  [31:0] skid_word;

    wire        head_last  = head_word[31];
    wire [4:0]  head_row   = head_word[30:26];
    wire [7:0]  head_pad   = head_word[25:18];
    wire [9:0]  head_time  = head_word[17:8];
    wire [3:0]  head_class = head_word[7:4];
    wire [3:0]  head_flags = head_word[3:0];
    wire [1:0]  head_bank  = head_row[1:0];
    wire [7:0]  head_key   = {head_row, head_pad[7:5]};

    // ------------------------------------------------------------------
    //  Store or drop
    // ------------------------------------------------------------------

    reg  [8:0]  fill [0:3];
    reg  [8:0]  count [0:31];
    reg         prev_valid;
    reg  [4:0]  prev_row;
    reg  [7:0]  prev_pad;

    reg         cur_open;
    reg  [7:0]  cur_key;
    reg  [7:0]  cur_first;
    reg  [7:0]  cur_last;
    reg  [23:0] queue [0:1];
    reg  [1:0]  queue_count;
    reg  [8:0]  dir_ptr;

    wire [8:0]  head_fill  = fill[head_bank];
    wire        bank_full  = head_fill[8];
    wire        in_order   = ~prev_valid
                           | (head_row > prev_row)
                           | ((head_row == prev_row) & (head_pad >= prev_pad));
    wire        store_hit  = in_order & ~bank_full;

    // the finder must have no read left on the bank's previous row, row - 4
    wire [6:0]  floor_plus = {1'b0, finder_row_floor} + 7'd4;
    wire        floor_ok   = floor_plus > {2'b00, head_row};

    wire        new_key    = ~cur_open | (head_key != cur_key);
    wire        need_push  = new_key & cur_open;
    wire        queue_room = (queue_count != 2'd2);

    wire        stall      = store_hit & (~floor_ok | (need_push & ~queue_room));
    wire        consume    = head_valid & ~stall;
    wire        store      = consume & store_hit;
    wire        drop       = consume & ~store_hit;

    // ------------------------------------------------------------------
    //  Head advance
    // ------------------------------------------------------------------

    wire        head_free       = ~head_valid | consume;
    wire        in_move         = in_valid & (head_free | ~skid_valid);
    wire        head_next_valid = head_free ? (skid_valid | in_valid) : 1'b1;
    wire [31:0] head_next_word  = ~head_free ? head_word :
                                  skid_valid ? skid_word :
                                               in_word;
    wire        skid_next_valid = skid_valid ? (~head_free | in_valid) : (in_valid & ~head_free);
    wire        skid_load       = in_valid & (skid_valid ? head_free : ~head_free);
    wire [4:0]  head_next_row   = head_next_word[30:26];

    reg         ended;
    wire        dir_done   = dir_ptr[8];
    wire        slice_over = (state == CLOSING) & ended & dir_done;

    reg  [1:0]  state_next;

    always @* begin
        state_next = state;
        case (state)
            ARMED: begin
                if (first_taken) begin
                    state_next = in_last ? CLOSING : LOADING;
                end
            end
            LOADING: begin
                if (last_taken) begin
                    state_next = CLOSING;
                end
            end
            CLOSING: begin
                if (slice_over) begin
                    state_next = DONE;
                end
            end
            default: begin
                if (enable_dropped | ~load_enable) begin
                    state_next = ARMED;
                end
            end
        endcase
    end

    wire port_open = (state_next == ARMED) | (state_next == LOADING);

    // Apart from a last word, hit_ready ignores this cycle's offer, and
    // drops whenever the input register could still hold a word next cycle.
    wire in_may_hold = hit_ready | (in_valid & ~in_move);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state          <= ARMED;
            enable_dropped <= 1'b0;
            hit_ready      <= 1'b0;
            in_valid       <= 1'b0;
            taken          <= 1'b0;
            head_valid     <= 1'b0;
            skid_valid     <= 1'b0;
            ended          <= 1'b0;
            rows_complete  <= 6'd0;
            slice_start    <= 1'b0;
            slice_loaded   <= 1'b0;
            hit_stored     <= 1'b0;
            hit_dropped    <= 1'b0;
        end else begin
            state          <= state_next;
            enable_dropped <= (state_next == CLOSING | state_next == DONE) & (enable_dropped | ~load_enable);
            hit_ready      <= load_enable & port_open & ~(skid_next_valid & in_may_hold) & ~(accept & port_last);
            in_valid       <= accept | (in_valid & ~in_move);
            taken          <= accept;
            head_valid     <= head_next_valid;
            skid_valid     <= skid_next_valid;
            slice_start    <= first_taken;
            slice_loaded   <= last_taken;
            hit_stored     <= store;
            hit_dropped    <= drop;

            if (first_taken) begin
                ended <= 1'b0;
            end else if (consume & head_last) begin
                ended <= 1'b1;
            end

            // rows below the oldest waiting word are complete
            if (slice_over) begin
                rows_complete <= 6'd32;
            end else if (first_taken) begin
                rows_complete <= {1'b0, in_row};
            end else if (head_next_valid & ({1'b0, head_next_row} > rows_complete)) begin
                rows_complete <= {1'b0, head_next_row};
            end
        end
    end

    always @(posedge clk) begin
        if (accept) begin
            in_word  <= port_word;
            in_first <= (state == ARMED) & ~taken;
        end
        head_word <= head_next_word;
        if (skid_load) begin
            skid_word <= in_word;
        end
    end

    // ------------------------------------------------------------------
    //  Hit bank write, fill levels and row table
    // ------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ld_we      <= 1'b0;
            prev_valid <= 1'b0;
            for (integer i = 0; i < 4; i = i + 1) begin
                fill[i] <= 9'd0;
            end
            for (integer i = 0; i < 32; i = i + 1) begin
                count[i] <= 9'd0;
            end
        end else begin
            ld_we <= store;
            if (first_taken) begin
                prev_valid <= 1'b0;
                for (integer i = 0; i < 4; i = i + 1) begin
                    fill[i] <= 9'd0;
                end
                for (integer i = 0; i < 32; i = i + 1) begin
                    count[i] <= 9'd0;
                end
            end else begin
                if (consume & in_order) begin
                    prev_valid <= 1'b1;
                end
                if (store) begin
                    fill[head_bank] <= head_fill + 9'd1;
                    count[head_row] <= count[head_row] + 9'd1;
                end
            end
        end
    end

    // an overflow drop still counts as the previous in-order hit
    always @(posedge clk) begin
        if (store) begin
            ld_bank  <= head_bank;
            ld_addr  <= head_fill[7:0];
            ld_wdata <= {head_pad, head_time, head_class, head_flags, head_row, 1'b0};
        end
        if (consume & in_order) begin
            prev_row <= head_row;
            prev_pad <= head_pad;
        end
    end

    genvar g;
    generate
        for (g = 0; g < 32; g = g + 1) begin : g_row_count
            assign row_count[g*9 +: 9] = count[g];
        end
        for (g = 0; g < 4; g = g + 1) begin : g_bank_fill
            assign bank_fill[g*9 +: 9] = fill[g];
        end
    endgenerate

    // ------------------------------------------------------------------
    //  Bin directory
    // ------------------------------------------------------------------

    // Entries are written in address order. Closed entries wait in a
    // two-entry queue, and every address below the oldest open or queued
    // entry is an empty bin.
    wire [7:0]  queue_key   = queue[0][23:16];
    wire        queue_any   = (queue_count != 2'd0);
    wire        dir_hold    = dir_we & dir_busy;
    wire [8:0]  dir_bound   = queue_any ? {1'b0, queue_key} :
                              cur_open  ? {1'b0, cur_key} :
                              ended     ? 9'd256 :
                                          9'd0;
    wire        write_queue = queue_any & (dir_ptr[7:0] == queue_key);
    wire        write_cur   = ~queue_any & cur_open & ended & (dir_ptr[7:0] == cur_key);
    wire        write_empty = dir_ptr < dir_bound;
    wire        dir_write   = ~dir_hold & (write_queue | write_cur | write_empty);
    wire        queue_push  = store & need_push;
    wire        queue_pop   = dir_write & write_queue;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dir_we      <= 1'b0;
            dir_ptr     <= 9'd0;
            cur_open    <= 1'b0;
            queue_count <= 2'd0;
        end else begin
            if (!dir_hold) begin
                dir_we <= dir_write;
            end

            if (first_taken) begin
                dir_ptr     <= 9'd0;
                cur_open    <= 1'b0;
                queue_count <= 2'd0;
            end else begin
                if (dir_write) begin
                    dir_ptr <= dir_ptr + 9'd1;
                end
                if (store) begin
                    cur_open <= 1'b1;
                end else if (dir_write & write_cur) begin
                    cur_open <= 1'b0;
                end
                queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
            end
        end
    end

    always @(posedge clk) begin
        if (dir_write) begin
            dir_addr  <= dir_ptr[7:0];
            dir_wdata <= write_queue ? queue[0][15:0] :
                         write_cur   ? {cur_first, cur_last} :
                                       EMPTY_BIN;
        end

        if (store) begin
            cur_last <= head_fill[7:0];
            if (new_key) begin
                cur_key   <= head_key;
                cur_first <= head_fill[7:0];
            end
        end

        if (queue_pop) begin
            queue[0] <= queue[1];
        end
        if (queue_push) begin
            if (queue_pop ? (queue_count == 2'd2) : (queue_count == 2'd1)) begin
                queue[1] <= {cur_key, cur_first, cur_last};
            end else begin
                queue[0] <= {cur_key, cur_first, cur_last};
            end
        end
    end

endmodule
