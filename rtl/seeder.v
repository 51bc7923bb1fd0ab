// ======================================================================
//  seeder.v    top of the track seeder block
// ======================================================================

module seeder #(
    parameter SLOTS = 3
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         link_clk,
    input  wire         link_rst_n,
    input  wire         sc_clk,
    input  wire         sc_rst_n,

    input  wire         hit_valid,
    output wire         hit_ready,
    input  wire [47:0]  hit_data,

    output wire         seed_valid,
    input  wire         seed_ready,
    output wire [63:0]  seed_data,

    input  wire         raw_in_valid,
    input  wire [127:0] raw_in_data,
    output wire         raw_out_valid,
    output wire [127:0] raw_out_data,

    input  wire         sc_req,
    input  wire         sc_write,
    input  wire [7:0]   sc_addr,
    input  wire [31:0]  sc_wdata,
    output wire         sc_ack,
    output wire [31:0]  sc_rdata,

    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [9:0]   scan_in,
    output wire [9:0]   scan_out
);

    // ------------------------------------------------------------------
    //  Resets and test controls
    // ------------------------------------------------------------------

    wire core_rst_n;
    wire link_reset_n;
    wire sc_reset_n;

    reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    reset_sync u_link_reset (
        .clk       (link_clk),
        .rst_n_in  (link_rst_n),
        .test_mode (test_mode),
        .rst_n_out (link_reset_n)
    );

    reset_sync u_sc_reset (
        .clk       (sc_clk),
        .rst_n_in  (sc_rst_n),
        .test_mode (test_mode),
        .rst_n_out (sc_reset_n)
    );

    wire test_enable = test_mode | scan_en;

    // Chains are stitched by the flow
    assign scan_out = 10'd0;

    wire unused_scan = ^scan_in;

    // ------------------------------------------------------------------
    //  Register port and registers
    // ------------------------------------------------------------------

    wire        access;
    wire        access_write;
    wire [7:0]  access_addr;
    wire [31:0] access_wdata;
    wire [31:0] access_rdata;

    reg_port u_reg_port (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .sc_clk       (sc_clk),
        .sc_rst_n     (sc_reset_n),
        .sc_req       (sc_req),
        .sc_write     (sc_write),
        .sc_addr      (sc_addr),
        .sc_wdata     (sc_wdata),
        .sc_ack       (sc_ack),
        .sc_rdata     (sc_rdata),
        .access       (access),
        .access_write (access_write),
        .access_addr  (access_addr),
        .access_wdata (access_wdata),
        .access_rdata (access_rdata)
    );

    wire [7:0]  reg_pad_window;
    wire [9:0]  reg_time_window;
    wire [2:0]  reg_pass_count;
    wire [5:0]  reg_min_length;
    wire [1:0]  phase;
    wire        slice_active;
    wire        hit_stored;
    wire        hit_dropped;
    wire        over_slot;
    wire        link_kept;
    wire        seed_accepted;
    wire        slice_done;
    wire        bin_read_request;
    wire [7:0]  bin_read_addr;
    wire        bin_read_grant;
    wire [15:0] bi_rdata;

    reg_file u_reg_file (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .access           (access),
        .access_write     (access_write),
        .access_addr      (access_addr),
        .access_wdata     (access_wdata),
        .access_rdata     (access_rdata),
        .cfg_pad_window   (reg_pad_window),
        .cfg_time_window  (reg_time_window),
        .cfg_pass_count   (reg_pass_count),
        .cfg_min_length   (reg_min_length),
        .phase            (phase),
        .slice_active     (slice_active),
        .hit_stored       (hit_stored),
        .hit_dropped      (hit_dropped),
        .over_slot        (over_slot),
        .link_kept        (link_kept),
        .seed_accepted    (seed_accepted),
        .slice_done       (slice_done),
        .bin_read_request (bin_read_request),
        .bin_read_addr    (bin_read_addr),
        .bin_read_grant   (bin_read_grant),
        .bin_read_data    (bi_rdata)
    );

    // ------------------------------------------------------------------
    //  Slice control and unit clocks
    // ------------------------------------------------------------------

    wire        slice_start;
    wire        slice_loaded;
    wire        finder_done;
    wire        evolve_done;
    wire        sweep_done;
    wire        walks_done;
    wire        fit_idle;
    wire [8:0]  top_count;
    wire        load_enable;
    wire        start_evolve;
    wire        start_fit;
    wire [7:0]  cfg_pad_window;
    wire [9:0]  cfg_time_window;
    wire [2:0]  cfg_pass_count;
    wire [5:0]  cfg_min_length;
    wire        load_clock_enable;
    wire        evolve_clock_enable;
    wire        fit_clock_enable;

    slice_control u_slice_control (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .slice_start         (slice_start),
        .slice_loaded        (slice_loaded),
        .finder_done         (finder_done),
        .evolve_done         (evolve_done),
        .sweep_done          (sweep_done),
        .walks_done          (walks_done),
        .fit_idle            (fit_idle),
        .seed_accepted       (seed_accepted),
        .top_count           (top_count),
        .reg_pad_window      (reg_pad_window),
        .reg_time_window     (reg_time_window),
        .reg_pass_count      (reg_pass_count),
        .reg_min_length      (reg_min_length),
        .phase               (phase),
        .load_enable         (load_enable),
        .start_evolve        (start_evolve),
        .start_fit           (start_fit),
        .slice_done          (slice_done),
        .slice_active        (slice_active),
        .cfg_pad_window      (cfg_pad_window),
        .cfg_time_window     (cfg_time_window),
        .cfg_pass_count      (cfg_pass_count),
        .cfg_min_length      (cfg_min_length),
        .load_clock_enable   (load_clock_enable),
        .evolve_clock_enable (evolve_clock_enable),
        .fit_clock_enable    (fit_clock_enable)
    );

    wire load_clk;
    wire find_clk;
    wire evolve_clk;
    wire fit_clk;

    clock_gate u_load_gate (
        .clk         (clk),
        .enable      (load_clock_enable),
        .test_enable (test_enable),
        .gated_clk   (load_clk)
    );

    clock_gate u_find_gate (
        .clk         (clk),
        .enable      (load_clock_enable),
        .test_enable (test_enable),
        .gated_clk   (find_clk)
    );

    clock_gate u_evolve_gate (
        .clk         (clk),
        .enable      (evolve_clock_enable),
        .test_enable (test_enable),
        .gated_clk   (evolve_clk)
    );

    clock_gate u_fit_gate (
        .clk         (clk),
        .enable      (fit_clock_enable),
        .test_enable (test_enable),
        .gated_clk   (fit_clk)
    );

    // ------------------------------------------------------------------
    //  Memory read data
    // ------------------------------------------------------------------

    wire [127:0] hb_rdata;
    wire [127:0] lb_rd_data;

    // ------------------------------------------------------------------
    //  Loader and crossbar
    // ------------------------------------------------------------------

    wire [5:0]   finder_row_floor;
    wire [5:0]   rows_complete;
    wire [287:0] row_count;
    wire [35:0]  bank_fill;
    wire         ld_we;
    wire [1:0]   ld_bank;
    wire [7:0]   ld_addr;
    wire [31:0]  ld_wdata;
    wire         dir_we;
    wire [7:0]   dir_addr;
    wire [15:0]  dir_wdata;
    wire         dir_busy;

    hit_loader u_hit_loader (
        .clk              (load_clk),
        .rst_n            (core_rst_n),
        .load_enable      (load_enable),
        .hit_valid        (hit_valid),
        .hit_data         (hit_data),
        .hit_ready        (hit_ready),
        .finder_row_floor (finder_row_floor),
        .slice_start      (slice_start),
        .slice_loaded     (slice_loaded),
        .hit_stored       (hit_stored),
        .hit_dropped      (hit_dropped),
        .rows_complete    (rows_complete),
        .row_count        (row_count),
        .bank_fill        (bank_fill),
        .ld_we            (ld_we),
        .ld_bank          (ld_bank),
        .ld_addr          (ld_addr),
        .ld_wdata         (ld_wdata),
        .dir_we           (dir_we),
        .dir_addr         (dir_addr),
        .dir_wdata        (dir_wdata),
        .dir_busy         (dir_busy)
    );

    wire [2:0]   fr_en;
    wire [14:0]  fr_row;
    wire [23:0]  fr_addr;
    wire [95:0]  fr_rdata;
    wire [3:0]   xbar_hb_en;
    wire [3:0]   xbar_hb_we;
    wire [31:0]  xbar_hb_addr;
    wire [127:0] xbar_hb_wdata;
    wire         xbar_bi_en;
    wire         xbar_bi_we;
    wire [7:0]   xbar_bi_addr;
    wire [15:0]  xbar_bi_wdata;

    bin_crossbar u_bin_crossbar (
        .clk       (find_clk),
        .rst_n     (core_rst_n),
        .phase     (phase),
        .ld_we     (ld_we),
        .ld_bank   (ld_bank),
        .ld_addr   (ld_addr),
        .ld_wdata  (ld_wdata),
        .dir_we    (dir_we),
        .dir_addr  (dir_addr),
        .dir_wdata (dir_wdata),
        .dir_busy  (dir_busy),
        .fr_en     (fr_en),
        .fr_row    (fr_row),
        .fr_addr   (fr_addr),
        .fr_rdata  (fr_rdata),
        .hb_en     (xbar_hb_en),
        .hb_we     (xbar_hb_we),
        .hb_addr   (xbar_hb_addr),
        .hb_wdata  (xbar_hb_wdata),
        .hb_rdata  (hb_rdata),
        .bi_en     (xbar_bi_en),
        .bi_we     (xbar_bi_we),
        .bi_addr   (xbar_bi_addr),
        .bi_wdata  (xbar_bi_wdata)
    );

    // ------------------------------------------------------------------
    //  Neighbor finder
    // ------------------------------------------------------------------

    wire [3:0]   find_wr_en;
    wire [31:0]  find_wr_addr;
    wire [127:0] find_wr_data;
    wire [127:0] find_wr_mask;

    neighbor_finder #(
        .SLOTS (SLOTS)
    ) u_neighbor_finder (
        .clk              (find_clk),
        .rst_n            (core_rst_n),
        .rows_complete    (rows_complete),
        .row_count        (row_count),
        .load_we          (ld_we),
        .load_row         (ld_wdata[5:1]),
        .slice_loaded     (slice_loaded),
        .cfg_pad_window   (cfg_pad_window),
        .cfg_time_window  (cfg_time_window),
        .fr_rdata         (fr_rdata),
        .fr_en            (fr_en),
        .fr_row           (fr_row),
        .fr_addr          (fr_addr),
        .finder_row_floor (finder_row_floor),
        .lb_wr_en         (find_wr_en),
        .lb_wr_addr       (find_wr_addr),
        .lb_wr_data       (find_wr_data),
        .lb_wr_mask       (find_wr_mask),
        .over_slot        (over_slot),
        .finder_done      (finder_done)
    );

    // ------------------------------------------------------------------
    //  Evolution unit
    // ------------------------------------------------------------------

    wire [3:0]   evo_wr_en;
    wire [31:0]  evo_wr_addr;
    wire [127:0] evo_wr_data;
    wire [127:0] evo_wr_mask;
    wire [3:0]   evo_rd_en;
    wire [31:0]  evo_rd_addr;
    wire         evo_bi_en;
    wire         evo_bi_we;
    wire [7:0]   evo_bi_addr;
    wire [15:0]  evo_bi_wdata;

    link_evolution u_link_evolution (
        .clk            (evolve_clk),
        .rst_n          (core_rst_n),
        .start_evolve   (start_evolve),
        .cfg_pass_count (cfg_pass_count),
        .cfg_min_length (cfg_min_length),
        .row_count      (row_count),
        .bank_fill      (bank_fill),
        .lb_rd_data     (lb_rd_data),
        .lb_wr_en       (evo_wr_en),
        .lb_wr_addr     (evo_wr_addr),
        .lb_wr_data     (evo_wr_data),
        .lb_wr_mask     (evo_wr_mask),
        .lb_rd_en       (evo_rd_en),
        .lb_rd_addr     (evo_rd_addr),
        .bi_en          (evo_bi_en),
        .bi_we          (evo_bi_we),
        .bi_addr        (evo_bi_addr),
        .bi_wdata       (evo_bi_wdata),
        .link_kept      (link_kept),
        .evolve_done    (evolve_done),
        .sweep_done     (sweep_done),
        .top_count      (top_count)
    );

    // ------------------------------------------------------------------
    //  Fitter
    // ------------------------------------------------------------------

    wire [3:0]   fit_hb_en;
    wire [31:0]  fit_hb_addr;
    wire [3:0]   fit_rd_en;
    wire [31:0]  fit_rd_addr;
    wire         fit_bi_en;
    wire [7:0]   fit_bi_addr;

    chain_fitter u_chain_fitter (
        .clk           (fit_clk),
        .rst_n         (core_rst_n),
        .start_fit     (start_fit),
        .top_count     (top_count),
        .hb_rdata      (hb_rdata),
        .lb_rd_data    (lb_rd_data),
        .bi_rdata      (bi_rdata),
        .seed_ready    (seed_ready),
        .hb_en         (fit_hb_en),
        .hb_addr       (fit_hb_addr),
        .lb_rd_en      (fit_rd_en),
        .lb_rd_addr    (fit_rd_addr),
        .bi_en         (fit_bi_en),
        .bi_addr       (fit_bi_addr),
        .seed_valid    (seed_valid),
        .seed_data     (seed_data),
        .walks_done    (walks_done),
        .fit_idle      (fit_idle),
        .seed_accepted (seed_accepted)
    );

    // ------------------------------------------------------------------
    //  Memory requests by phase
    // ------------------------------------------------------------------

    wire phase_load   = (phase == 2'd0);
    wire phase_evolve = (phase == 2'd1);
    wire phase_sweep  = (phase == 2'd2);
    wire phase_fit    = (phase == 2'd3);
    wire phase_links  = phase_evolve | phase_sweep;

    // hit banks
    wire [3:0]   hb_en;
    wire [3:0]   hb_we;
    wire [31:0]  hb_addr;
    wire [127:0] hb_wdata;

    assign hb_en    = phase_load ? xbar_hb_en : (phase_fit ? fit_hb_en : 4'd0);
    assign hb_we    = phase_load ? xbar_hb_we : 4'd0;
    assign hb_addr  = phase_fit ? fit_hb_addr : xbar_hb_addr;
    assign hb_wdata = xbar_hb_wdata;

    // bin index, with the register read in the owner's idle cycles
    wire        owner_bi_en;
    wire        owner_bi_we;
    wire [7:0]  owner_bi_addr;
    wire        bi_en;
    wire        bi_we;
    wire [7:0]  bi_addr;
    wire [15:0] bi_wdata;

    assign owner_bi_en   = phase_load ? xbar_bi_en : (phase_sweep ? evo_bi_en : (phase_fit ? fit_bi_en : 1'b0));
    assign owner_bi_we   = phase_load ? xbar_bi_we : (phase_sweep ? evo_bi_we : 1'b0);
    assign owner_bi_addr = phase_load ? xbar_bi_addr : (phase_sweep ? evo_bi_addr : fit_bi_addr);

    assign bin_read_grant = bin_read_request & ~owner_bi_en;

    assign bi_en    = owner_bi_en | bin_read_request;
    assign bi_we    = owner_bi_en & owner_bi_we;
    assign bi_addr  = owner_bi_en ? owner_bi_addr : bin_read_addr;
    assign bi_wdata = phase_load ? xbar_bi_wdata : evo_bi_wdata;

    // link banks, port A
    wire [3:0]   lb_wr_en;
    wire [31:0]  lb_wr_addr;
    wire [127:0] lb_wr_data;
    wire [127:0] lb_wr_mask;

    assign lb_wr_en   = phase_load ? find_wr_en : (phase_links ? evo_wr_en : 4'd0);
    assign lb_wr_addr = phase_load ? find_wr_addr : evo_wr_addr;
    assign lb_wr_data = phase_load ? find_wr_data : evo_wr_data;
    assign lb_wr_mask = phase_load ? find_wr_mask : evo_wr_mask;

    // link banks, port B
    wire [3:0]   lb_rd_en;
    wire [31:0]  lb_rd_addr;

    assign lb_rd_en   = phase_links ? evo_rd_en : (phase_fit ? fit_rd_en : 4'd0);
    assign lb_rd_addr = phase_fit ? fit_rd_addr : evo_rd_addr;

    // ------------------------------------------------------------------
    //  Memories
    // ------------------------------------------------------------------

    sram_1p_256x32 u_hit_bank_0 (
        .clk   (clk),
        .en    (hb_en[0]),
        .we    (hb_we[0]),
        .addr  (hb_addr[7:0]),
        .wdata (hb_wdata[31:0]),
        .rdata (hb_rdata[31:0])
    );

    sram_1p_256x32 u_hit_bank_1 (
        .clk   (clk),
        .en    (hb_en[1]),
        .we    (hb_we[1]),
        .addr  (hb_addr[15:8]),
        .wdata (hb_wdata[63:32]),
        .rdata (hb_rdata[63:32])
    );

    sram_1p_256x32 u_hit_bank_2 (
        .clk   (clk),
        .en    (hb_en[2]),
        .we    (hb_we[2]),
        .addr  (hb_addr[23:16]),
        .wdata (hb_wdata[95:64]),
        .rdata (hb_rdata[95:64])
    );

    sram_1p_256x32 u_hit_bank_3 (
        .clk   (clk),
        .en    (hb_en[3]),
        .we    (hb_we[3]),
        .addr  (hb_addr[31:24]),
        .wdata (hb_wdata[127:96]),
        .rdata (hb_rdata[127:96])
    );

    sram_1p_256x16 u_bin_index (
        .clk   (clk),
        .en    (bi_en),
        .we    (bi_we),
        .addr  (bi_addr),
        .wdata (bi_wdata),
        .rdata (bi_rdata)
    );

    sram_2p_256x32 u_link_bank_0 (
        .clk     (clk),
        .wr_en   (lb_wr_en[0]),
        .wr_addr (lb_wr_addr[7:0]),
        .wr_data (lb_wr_data[31:0]),
        .wr_mask (lb_wr_mask[31:0]),
        .rd_en   (lb_rd_en[0]),
        .rd_addr (lb_rd_addr[7:0]),
        .rd_data (lb_rd_data[31:0])
    );

    sram_2p_256x32 u_link_bank_1 (
        .clk     (clk),
        .wr_en   (lb_wr_en[1]),
        .wr_addr (lb_wr_addr[15:8]),
        .wr_data (lb_wr_data[63:32]),
        .wr_mask (lb_wr_mask[63:32]),
        .rd_en   (lb_rd_en[1]),
        .rd_addr (lb_rd_addr[15:8]),
        .rd_data (lb_rd_data[63:32])
    );

    sram_2p_256x32 u_link_bank_2 (
        .clk     (clk),
        .wr_en   (lb_wr_en[2]),
        .wr_addr (lb_wr_addr[23:16]),
        .wr_data (lb_wr_data[95:64]),
        .wr_mask (lb_wr_mask[95:64]),
        .rd_en   (lb_rd_en[2]),
        .rd_addr (lb_rd_addr[23:16]),
        .rd_data (lb_rd_data[95:64])
    );

    sram_2p_256x32 u_link_bank_3 (
        .clk     (clk),
        .wr_en   (lb_wr_en[3]),
        .wr_addr (lb_wr_addr[31:24]),
        .wr_data (lb_wr_data[127:96]),
        .wr_mask (lb_wr_mask[127:96]),
        .rd_en   (lb_rd_en[3]),
        .rd_addr (lb_rd_addr[31:24]),
        .rd_data (lb_rd_data[127:96])
    );

    // ------------------------------------------------------------------
    //  Raw pass-through
    // ------------------------------------------------------------------

    raw_passthrough u_raw_passthrough (
        .link_clk      (link_clk),
        .link_rst_n    (link_reset_n),
        .test_enable   (test_enable),
        .raw_in_valid  (raw_in_valid),
        .raw_in_data   (raw_in_data),
        .raw_out_valid (raw_out_valid),
        .raw_out_data  (raw_out_data)
    );

endmodule
