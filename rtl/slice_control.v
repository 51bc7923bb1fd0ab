// ======================================================================
//  slice_control.v    phase sequencing, configuration snapshot, clock enables
// ======================================================================

module slice_control (
    input  wire       clk,
    input  wire       rst_n,

    input  wire       slice_start,
    input  wire       slice_loaded,
    input  wire       finder_done,
    input  wire       evolve_done,
    input  wire       sweep_done,
    input  wire       walks_done,
    input  wire       fit_idle,
    input  wire       seed_accepted,
    input  wire [8:0] top_count,

    input  wire [7:0] reg_pad_window,
    input  wire [9:0] reg_time_window,
    input  wire [2:0] reg_pass_count,
    input  wire [5:0] reg_min_length,

    output reg  [1:0] phase,
    output reg        load_enable,
    output reg        start_evolve,
    output reg        start_fit,
    output reg        slice_done,
    output wire       slice_active,

    output reg  [7:0] cfg_pad_window,
    output reg  [9:0] cfg_time_window,
    output reg  [2:0] cfg_pass_count,
    output reg  [5:0] cfg_min_length,

    output wire       load_clock_enable,
    output wire       evolve_clock_enable,
    output wire       fit_clock_enable
);

    localparam [1:0] LOAD   = 2'd0;
    localparam [1:0] EVOLVE = 2'd1;
    localparam [1:0] SWEEP  = 2'd2;
    localparam [1:0] FIT    = 2'd3;

    reg       started;
    reg       loaded;
    reg       swept;
    reg [8:0] swept_tops;
    reg       fitting;
    reg       walks_seen;
    reg [8:0] seeds_left;

    // ------------------------------------------------------------------
    //  Phase sequence
    // ------------------------------------------------------------------

    // A slice's fit starts only after the previous slice's last seed has
    // left, so one seed count covers the fitter at any time.
    wire fit_free = swept & ~fitting;
    wire finished = fitting & walks_seen & fit_idle & (seeds_left == 9'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase        <= LOAD;
            load_enable  <= 1'b1;
            start_evolve <= 1'b0;
            start_fit    <= 1'b0;
            started      <= 1'b0;
            loaded       <= 1'b0;
            swept        <= 1'b0;
            swept_tops   <= 9'd0;
        end else begin
            start_evolve <= 1'b0;
            start_fit    <= 1'b0;
            case (phase)
                LOAD: begin
                    if (slice_start) begin
                        started <= 1'b1;
                    end
                    if (slice_loaded) begin
                        loaded      <= 1'b1;
                        load_enable <= 1'b0;
                    end
                    if (finder_done & (loaded | slice_loaded)) begin
                        loaded       <= 1'b0;
                        start_evolve <= 1'b1;
                        phase        <= EVOLVE;
                    end
                end
                EVOLVE: begin
                    if (evolve_done) begin
                        phase <= SWEEP;
                    end
                end
                SWEEP: begin
                    if (sweep_done) begin
                        swept      <= 1'b1;
                        swept_tops <= top_count;
                    end
                    if (fit_free) begin
                        swept     <= 1'b0;
                        start_fit <= 1'b1;
                        phase     <= FIT;
                    end
                end
                default: begin
                    if (walks_done) begin
                        started     <= 1'b0;
                        load_enable <= 1'b1;
                        phase       <= LOAD;
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------
    //  Fitter occupancy
    // ------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fitting    <= 1'b0;
            walks_seen <= 1'b0;
            seeds_left <= 9'd0;
            slice_done <= 1'b0;
        end else begin
            slice_done <= finished;
            if ((phase == SWEEP) & fit_free) begin
                fitting    <= 1'b1;
                walks_seen <= 1'b0;
                seeds_left <= swept_tops;
            end else begin
                if ((phase == FIT) & walks_done) begin
                    walks_seen <= 1'b1;
                end
                if (seed_accepted & (seeds_left != 9'd0)) begin
                    seeds_left <= seeds_left - 9'd1;
                end
                if (finished) begin
                    fitting <= 1'b0;
                end
            end
        end
    end

    assign slice_active = started | (phase != LOAD) | fitting;

    // ------------------------------------------------------------------
    //  Configuration snapshot
    // ------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_pad_window  <= 8'd8;
            cfg_time_window <= 10'd16;
            cfg_pass_count  <= 3'd4;
            cfg_min_length  <= 6'd4;
        end else if ((phase == LOAD) & slice_start & ~started) begin
            cfg_pad_window  <= reg_pad_window;
            cfg_time_window <= reg_time_window;
            cfg_pass_count  <= reg_pass_count;
            cfg_min_length  <= reg_min_length;
        end
    end

    // ------------------------------------------------------------------
    //  Unit clock enables
    // ------------------------------------------------------------------

    // Each enable stays on two cycles after its phase ends, so a unit's last
    // pulse outputs clear before its clock stops.
    wire load_busy   = (phase == LOAD);
    wire evolve_busy = (phase == EVOLVE) | (phase == SWEEP);

    reg [1:0] load_tail;
    reg [1:0] evolve_tail;
    reg [1:0] fit_tail;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_tail   <= 2'b00;
            evolve_tail <= 2'b00;
            fit_tail    <= 2'b00;
        end else begin
            load_tail   <= {load_tail[0], load_busy};
            evolve_tail <= {evolve_tail[0], evolve_busy};
            fit_tail    <= {fit_tail[0], fitting};
        end
    end

    assign load_clock_enable   = load_busy | load_tail[0] | load_tail[1];
    assign evolve_clock_enable = evolve_busy | evolve_tail[0] | evolve_tail[1];
    assign fit_clock_enable    = fitting | fit_tail[0] | fit_tail[1];

endmodule
