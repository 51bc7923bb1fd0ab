// ======================================================================
//  pair_array.v    pair evaluators and best-pair trees
// ======================================================================

module pair_array #(
    parameter SLOTS     = 4,
    parameter TAG_WIDTH = 32
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire [7:0]             cfg_pad_window,
    input  wire [9:0]             cfg_time_window,

    input  wire                   in_valid,
    input  wire [TAG_WIDTH-1:0]   in_tag,
    input  wire [7:0]             center_pad,
    input  wire [9:0]             center_time,
    input  wire [SLOTS*8-1:0]     up_pad,
    input  wire [SLOTS*10-1:0]    up_time,
    input  wire [SLOTS-1:0]       up_cand,
    input  wire [SLOTS*8-1:0]     down_pad,
    input  wire [SLOTS*10-1:0]    down_time,
    input  wire [SLOTS-1:0]       down_cand,

    output reg                    out_valid,
    output reg  [TAG_WIDTH-1:0]   out_tag,
    output wire                   pair_found,
    output wire [11:0]            pair_cost,
    output wire [2:0]             pair_up,
    output wire [2:0]             pair_down,
    output reg                    up_found,
    output reg  [10:0]            up_cost,
    output reg  [2:0]             up_index,
    output reg                    down_found,
    output reg  [10:0]            down_cost,
    output reg  [2:0]             down_index
);

    function integer ceil_log2;
        input integer value;
        integer width;
        begin
            width = 0;
            while ((1 << width) < value) begin
                width = width + 1;
            end
            ceil_log2 = width;
        end
    endfunction

    localparam PAIRS      = SLOTS * SLOTS;
    localparam PAIR_LEVELS = ceil_log2(PAIRS);
    localparam PAIR_LEAVES = 1 << PAIR_LEVELS;
    localparam SIDE_LEVELS = ceil_log2(SLOTS);
    localparam SIDE_LEAVES = 1 << SIDE_LEVELS;

    // valid, cost, up slot, down slot
    localparam PW = 19;
    // valid, cost, slot
    localparam SW = 15;

    // ------------------------------------------------------------------
    //  Valid and tag pipeline
    // ------------------------------------------------------------------

    reg                 valid_d;
    reg                 valid_a;
    reg                 valid_b;
    reg                 valid_c;
    reg [TAG_WIDTH-1:0] tag_d;
    reg [TAG_WIDTH-1:0] tag_a;
    reg [TAG_WIDTH-1:0] tag_b;
    reg [TAG_WIDTH-1:0] tag_c;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_d   <= 1'b0;
            valid_a   <= 1'b0;
            valid_b   <= 1'b0;
            valid_c   <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            valid_d   <= in_valid;
            valid_a   <= valid_d;
            valid_b   <= valid_a;
            valid_c   <= valid_b;
            out_valid <= valid_c;
        end
    end

    always @(posedge clk) begin
        tag_d   <= in_tag;
        tag_a   <= tag_d;
        tag_b   <= tag_a;
        tag_c   <= tag_b;
        out_tag <= tag_c;
    end

    // ------------------------------------------------------------------
    //  Differences to the center
    // ------------------------------------------------------------------

    wire [2*SLOTS*8-1:0]  pad_in  = {down_pad, up_pad};
    wire [2*SLOTS*10-1:0] time_in = {down_time, up_time};

    reg  [2*SLOTS*9-1:0]  pad_diff;
    reg  [2*SLOTS*11-1:0] time_diff;
    reg  [2*SLOTS-1:0]    cand;

    always @(posedge clk) begin
        cand <= {down_cand, up_cand};
        for (integer k = 0; k < 2 * SLOTS; k = k + 1) begin
            pad_diff[k*9 +: 9]    <= {1'b0, pad_in[k*8 +: 8]} - {1'b0, center_pad};
            time_diff[k*11 +: 11] <= {1'b0, time_in[k*10 +: 10]} - {1'b0, center_time};
        end
    end

    wire [SLOTS*9-1:0]  up_pad_diff    = pad_diff[SLOTS*9-1:0];
    wire [SLOTS*11-1:0] up_time_diff   = time_diff[SLOTS*11-1:0];
    wire [SLOTS*9-1:0]  down_pad_diff  = pad_diff[2*SLOTS*9-1:SLOTS*9];
    wire [SLOTS*11-1:0] down_time_diff = time_diff[2*SLOTS*11-1:SLOTS*11];

    // ------------------------------------------------------------------
    //  Window check and first difference of each slot
    // ------------------------------------------------------------------

    reg  [2*SLOTS-1:0]    slot_ok;
    reg  [2*SLOTS*11-1:0] slot_cost;

    genvar k;
    generate
        for (k = 0; k < 2 * SLOTS; k = k + 1) begin : g_slot
            wire [8:0]  pad    = pad_diff[k*9 +: 9];
            wire [10:0] time_d = time_diff[k*11 +: 11];
            wire [7:0]  pad_neg  = 8'd0 - pad[7:0];
            wire [9:0]  time_neg = 10'd0 - time_d[9:0];
            wire [7:0]  pad_abs  = pad[8] ? pad_neg : pad[7:0];
            wire [9:0]  time_abs = time_d[10] ? time_neg : time_d[9:0];
            wire        in_window   = cand[k] & (pad_abs <= cfg_pad_window) & (time_abs <= cfg_time_window);

            always @(posedge clk) begin
                slot_ok[k]              <= in_window;
                slot_cost[k*11 +: 11]   <= {3'b000, pad_abs} + {1'b0, time_abs};
            end
        end
    endgenerate

    // ------------------------------------------------------------------
    //  Pair tree
    // ------------------------------------------------------------------

    // Nodes are stored level after level, leaves first. Registers sit
    // after levels 1, 3 and the root, so the latency is five cycles for
    // every legal SLOTS. On equal cost the left node wins, which is the
    // lower up slot, then the lower down slot.
    localparam PAIR_NODES = 2 * PAIR_LEAVES - 1;

    wire [PW*PAIR_NODES-1:0] pair_node;

    genvar leaf;
    generate
        for (leaf = 0; leaf < PAIR_LEAVES; leaf = leaf + 1) begin : g_pair_leaf
            if (leaf < PAIRS) begin : g_used
                localparam integer UP   = leaf / SLOTS;
                localparam integer DOWN = leaf % SLOTS;
                localparam [2:0] UP_INDEX   = UP[2:0];
                localparam [2:0] DOWN_INDEX = DOWN[2:0];

                wire        found;
                wire [11:0] cost;

                pair_evaluator u_pair (
                    .clk            (clk),
                    .up_pad_diff    (up_pad_diff[UP*9 +: 9]),
                    .up_time_diff   (up_time_diff[UP*11 +: 11]),
                    .down_pad_diff  (down_pad_diff[DOWN*9 +: 9]),
                    .down_time_diff (down_time_diff[DOWN*11 +: 11]),
                    .up_ok          (slot_ok[UP]),
                    .down_ok        (slot_ok[SLOTS+DOWN]),
                    .valid          (found),
                    .cost           (cost)
                );

                assign pair_node[leaf*PW +: PW] = {found, cost, UP_INDEX, DOWN_INDEX};
            end else begin : g_pad
                assign pair_node[leaf*PW +: PW] = {PW{1'b0}};
            end
        end
    endgenerate

    genvar level;
    genvar node;
    generate
        for (level = 1; level <= PAIR_LEVELS; level = level + 1) begin : g_pair_level
            localparam BELOW = 2 * PAIR_LEAVES - (2 * PAIR_LEAVES >> (level - 1));
            localparam HERE  = 2 * PAIR_LEAVES - (2 * PAIR_LEAVES >> level);
            for (node = 0; node < (PAIR_LEAVES >> level); node = node + 1) begin : g_node
                wire [PW-1:0] left   = pair_node[(BELOW + 2*node) * PW +: PW];
                wire [PW-1:0] right  = pair_node[(BELOW + 2*node + 1) * PW +: PW];
                wire          pick   = right[PW-1] & (~left[PW-1] | (right[PW-2:6] < left[PW-2:6]));
                wire [PW-1:0] winner = pick ? right : left;
                if (level == 1 || level == 3 || level == PAIR_LEVELS) begin : g_held
                    reg [PW-1:0] held;
                    always @(posedge clk) begin
                        held <= winner;
                    end
                    assign pair_node[(HERE + node) * PW +: PW] = held;
                end else begin : g_direct
                    assign pair_node[(HERE + node) * PW +: PW] = winner;
                end
            end
        end
    endgenerate

    wire [PW-1:0] pair_root = pair_node[(PAIR_NODES-1)*PW +: PW];

    assign pair_found = pair_root[18];
    assign pair_cost  = pair_root[17:6];
    assign pair_up    = pair_root[5:3];
    assign pair_down  = pair_root[2:0];

    // ------------------------------------------------------------------
    //  One-sided trees
    // ------------------------------------------------------------------

    // registers after level 1 and the root, then one more to line up
    // with the pair tree
    localparam SIDE_NODES = 2 * SIDE_LEAVES - 1;

    wire [SW-1:0] side_root [0:1];

    genvar side;
    generate
        for (side = 0; side < 2; side = side + 1) begin : g_side
            wire [SW*SIDE_NODES-1:0] side_node;

            for (leaf = 0; leaf < SIDE_LEAVES; leaf = leaf + 1) begin : g_side_leaf
                if (leaf < SLOTS) begin : g_used
                    localparam [2:0] INDEX = leaf;
                    assign side_node[leaf*SW +: SW] = {slot_ok[side*SLOTS+leaf],
                                                       slot_cost[(side*SLOTS+leaf)*11 +: 11],
                                                       INDEX};
                end else begin : g_pad
                    assign side_node[leaf*SW +: SW] = {SW{1'b0}};
                end
            end

            for (level = 1; level <= SIDE_LEVELS; level = level + 1) begin : g_side_level
                localparam BELOW = 2 * SIDE_LEAVES - (2 * SIDE_LEAVES >> (level - 1));
                localparam HERE  = 2 * SIDE_LEAVES - (2 * SIDE_LEAVES >> level);
                for (node = 0; node < (SIDE_LEAVES >> level); node = node + 1) begin : g_node
                    wire [SW-1:0] left   = side_node[(BELOW + 2*node) * SW +: SW];
                    wire [SW-1:0] right  = side_node[(BELOW + 2*node + 1) * SW +: SW];
                    wire          pick   = right[SW-1] & (~left[SW-1] | (right[SW-2:3] < left[SW-2:3]));
                    wire [SW-1:0] winner = pick ? right : left;
                    if (level == 1 || level == SIDE_LEVELS) begin : g_held
                        reg [SW-1:0] held;
                        always @(posedge clk) begin
                            held <= winner;
                        end
                        assign side_node[(HERE + node) * SW +: SW] = held;
                    end else begin : g_direct
                        assign side_node[(HERE + node) * SW +: SW] = winner;
                    end
                end
            end

            assign side_root[side] = side_node[(SIDE_NODES-1)*SW +: SW];
        end
    endgenerate

    always @(posedge clk) begin
        up_found   <= side_root[0][14];
        up_cost    <= side_root[0][13:3];
        up_index   <= side_root[0][2:0];
        down_found <= side_root[1][14];
        down_cost  <= side_root[1][13:3];
        down_index <= side_root[1][2:0];
    end

endmodule
