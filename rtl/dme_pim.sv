// DME pulse-interference mitigation block for sixteen LDACS reverse-link streams.
module dme_pim #(
    parameter int NUM_LANES = 4
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        smp_valid,
    output logic        smp_ready,
    input  logic [31:0] smp_data,
    input  logic [3:0]  smp_stream,
    input  logic        smp_sos,

    input  logic        est_valid,
    output logic        est_ready,
    input  logic [31:0] est_data,
    input  logic [3:0]  est_stream,
    input  logic [5:0]  est_bin,
    input  logic        est_last,

    output logic        bin_valid,
    input  logic        bin_ready,
    output logic [23:0] bin_data,
    output logic [7:0]  bin_rel,
    output logic [3:0]  bin_stream,
    output logic [5:0]  bin_index,

    input  logic        cfg_clk,
    input  logic        cfg_rst_n,
    input  logic        cfg_req,
    input  logic        cfg_we,
    input  logic [9:0]  cfg_addr,
    input  logic [31:0] cfg_wdata,
    output logic        cfg_ack,
    output logic [31:0] cfg_rdata,

    input  logic        scan_mode,
    input  logic        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]  scan_in,         // stitched in the layout
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]  scan_out
);

    // RESETS
    logic core_rst_n;
    logic port_rst_n;

    pim_rst_sync u_core_rst_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (core_rst_n)
    );

    pim_rst_sync u_port_rst_sync (
        .clk       (cfg_clk),
        .rst_n_in  (cfg_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (port_rst_n)
    );

    // The chains replace this tie-off when the layout stitches them.
    assign scan_out = 8'd0;

    // REGISTERS
    logic         det_en;
    logic [18:0]  thresh;
    logic [3:0]   blank_w;
    logic [14:0]  clip;
    logic [4:0]   proj_shift;
    logic [4:0]   rel_shift;
    logic [15:0]  norm_x;
    logic [15:0]  norm_y;
    logic [15:0]  norm_1;
    logic [527:0] gain_flat;
    logic         frame_err;
    logic         pair_ovf;
    logic         symbols_done;

    pim_regs #(
        .NUM_LANES (NUM_LANES)
    ) u_pim_regs (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .cfg_clk      (cfg_clk),
        .cfg_rst_n    (port_rst_n),
        .cfg_req      (cfg_req),
        .cfg_we       (cfg_we),
        .cfg_addr     (cfg_addr),
        .cfg_wdata    (cfg_wdata),
        .cfg_ack      (cfg_ack),
        .cfg_rdata    (cfg_rdata),
        .frame_err    (frame_err),
        .pair_ovf     (pair_ovf),
        .symbols_done (symbols_done),
        .det_en       (det_en),
        .thresh       (thresh),
        .blank_w      (blank_w),
        .clip         (clip),
        .proj_shift   (proj_shift),
        .rel_shift    (rel_shift),
        .norm_x       (norm_x),
        .norm_y       (norm_y),
        .norm_1       (norm_1),
        .gain_flat    (gain_flat)
    );

    // SAMPLE PORT
    logic        s_valid;
    logic [31:0] s_data;
    logic [3:0]  s_stream;
    logic [6:0]  s_index;
    logic [1:0]  s_sym_mod3;
    logic        s_sym_mod2;
    logic        s_first;
    logic        stall;

    smp_in u_smp_in (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .smp_valid  (smp_valid),
        .smp_ready  (smp_ready),
        .smp_data   (smp_data),
        .smp_stream (smp_stream),
        .smp_sos    (smp_sos),
        .stall      (stall),
        .s_valid    (s_valid),
        .s_data     (s_data),
        .s_stream   (s_stream),
        .s_index    (s_index),
        .s_sym_mod3 (s_sym_mod3),
        .s_sym_mod2 (s_sym_mod2),
        .s_first    (s_first),
        .frame_err  (frame_err)
    );

    // PULSE DETECTOR
    logic         bl_valid;
    logic [3:0]   bl_stream;
    logic [6:0]   bl_c1;
    logic [6:0]   bl_c2;
    logic         pw_valid;
    logic [8:0]   pw_addr;
    logic [31:0]  pw_data;
    logic [143:0] pair_count;

    pulse_det u_pulse_det (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .s_valid    (s_valid),
        .s_data     (s_data),
        .s_stream   (s_stream),
        .s_index    (s_index),
        .s_sym_mod3 (s_sym_mod3),
        .s_first    (s_first),
        .det_en     (det_en),
        .thresh     (thresh),
        .bl_valid   (bl_valid),
        .bl_stream  (bl_stream),
        .bl_c1      (bl_c1),
        .bl_c2      (bl_c2),
        .pw_valid   (pw_valid),
        .pw_addr    (pw_addr),
        .pw_data    (pw_data),
        .pair_count (pair_count),
        .pair_ovf   (pair_ovf)
    );

    // BLANKING, CLIPPING AND DELAY LINE
    logic        dly_en;
    logic        dly_we;
    logic [8:0]  dly_addr;
    logic [31:0] dly_wdata;
    logic [31:0] dly_rdata;
    logic        tw_valid;
    logic        tw_buf;
    logic        tw_ram_odd;
    logic [8:0]  tw_addr;
    logic [31:0] tw_data;
    logic        tbuf_done;
    logic        tbuf_done_buf;
    logic [1:0]  tbuf_busy;

    blank_clip u_blank_clip (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .s_valid       (s_valid),
        .s_data        (s_data),
        .s_stream      (s_stream),
        .s_index       (s_index),
        .s_sym_mod2    (s_sym_mod2),
        .s_first       (s_first),
        .stall         (stall),
        .bl_valid      (bl_valid),
        .bl_stream     (bl_stream),
        .bl_c1         (bl_c1),
        .bl_c2         (bl_c2),
        .blank_w       (blank_w),
        .clip          (clip),
        .dly_en        (dly_en),
        .dly_we        (dly_we),
        .dly_addr      (dly_addr),
        .dly_wdata     (dly_wdata),
        .dly_rdata     (dly_rdata),
        .tw_valid      (tw_valid),
        .tw_buf        (tw_buf),
        .tw_ram_odd    (tw_ram_odd),
        .tw_addr       (tw_addr),
        .tw_data       (tw_data),
        .tbuf_done     (tbuf_done),
        .tbuf_done_buf (tbuf_done_buf),
        .tbuf_busy     (tbuf_busy)
    );

    pim_sram_512x32 u_dly_ram (
        .clk   (clk),
        .en    (dly_en),
        .we    (dly_we),
        .addr  (dly_addr),
        .wdata (dly_wdata),
        .rdata (dly_rdata)
    );

    // FFT
    logic        fft_start;
    logic        fft_buf;
    logic        fft_done;
    logic        fft_done_buf;
    logic        fr0_en;
    logic        fr0_we;
    logic [8:0]  fr0_addr;
    logic [31:0] fr0_wdata;
    logic [31:0] fr0_rdata;
    logic        fr1_en;
    logic        fr1_we;
    logic [8:0]  fr1_addr;
    logic [31:0] fr1_wdata;
    logic [31:0] fr1_rdata;

    fft64 u_fft64 (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .fft_start    (fft_start),
        .fft_buf      (fft_buf),
        .fft_done     (fft_done),
        .fft_done_buf (fft_done_buf),
        .fr0_en       (fr0_en),
        .fr0_we       (fr0_we),
        .fr0_addr     (fr0_addr),
        .fr0_wdata    (fr0_wdata),
        .fr0_rdata    (fr0_rdata),
        .fr1_en       (fr1_en),
        .fr1_we       (fr1_we),
        .fr1_addr     (fr1_addr),
        .fr1_wdata    (fr1_wdata),
        .fr1_rdata    (fr1_rdata)
    );

    // ESTIMATE PORT
    logic        ew_valid;
    logic        ew_bank;
    logic        ew_odd;
    logic [8:0]  ew_addr;
    logic [31:0] ew_data;
    logic        est_armed;
    logic        est_swap;
    logic        est_read_bank;

    est_in u_est_in (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .est_valid     (est_valid),
        .est_ready     (est_ready),
        .est_data      (est_data),
        .est_stream    (est_stream),
        .est_bin       (est_bin),
        .est_last      (est_last),
        .ew_valid      (ew_valid),
        .ew_bank       (ew_bank),
        .ew_odd        (ew_odd),
        .ew_addr       (ew_addr),
        .ew_data       (ew_data),
        .est_armed     (est_armed),
        .est_swap      (est_swap),
        .est_read_bank (est_read_bank)
    );

    // LANE SCHEDULER AND RAM PORTS
    logic                       run;
    logic [3:0]                 sym_en;
    logic [3:0]                 sym_we;
    logic [3:0][8:0]            sym_addr;
    logic [3:0][31:0]           sym_wdata;
    logic [3:0][31:0]           sym_rdata;
    logic [3:0]                 est_en;
    logic [3:0]                 est_we;
    logic [3:0][8:0]            est_addr;
    logic [3:0][31:0]           est_wdata;
    logic [3:0][31:0]           est_rdata;
    logic                       par_en;
    logic                       par_we;
    logic [8:0]                 par_addr;
    logic [31:0]                par_wdata;
    logic [31:0]                par_rdata;
    logic [NUM_LANES-1:0]       lane_active;
    logic [NUM_LANES-1:0]       pair_load;
    logic [2:0]                 pair_index;
    logic [9:0]                 pair_data;
    logic [NUM_LANES-1:0]       yh_load;
    logic [NUM_LANES-1:0][31:0] y_word;
    logic [NUM_LANES-1:0][31:0] h_word;
    logic                       cmd_valid;
    logic                       cmd_proj;
    logic [2:0]                 cmd_pair;
    logic                       cmd_first;
    logic                       cmd_last;
    logic [5:0]                 cmd_bin;
    logic [15:0]                cmd_gain;
    logic                       dec_valid;
    logic                       dec_sub;
    logic                       dec_out;
    logic                       dec_null;
    logic [15:0]                lane_norm_x;
    logic [15:0]                lane_norm_y;
    logic [15:0]                lane_norm_1;
    logic [NUM_LANES-1:0][4:0]  lane_proj_shift;
    logic [NUM_LANES-1:0][4:0]  lane_rel_shift;

    lane_sched #(
        .NUM_LANES (NUM_LANES)
    ) u_lane_sched (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .run             (run),
        .gain_flat       (gain_flat),
        .norm_x          (norm_x),
        .norm_y          (norm_y),
        .norm_1          (norm_1),
        .proj_shift      (proj_shift),
        .rel_shift       (rel_shift),
        .symbols_done    (symbols_done),
        .tw_valid        (tw_valid),
        .tw_buf          (tw_buf),
        .tw_ram_odd      (tw_ram_odd),
        .tw_addr         (tw_addr),
        .tw_data         (tw_data),
        .tbuf_done       (tbuf_done),
        .tbuf_done_buf   (tbuf_done_buf),
        .tbuf_busy       (tbuf_busy),
        .fft_start       (fft_start),
        .fft_buf         (fft_buf),
        .fft_done        (fft_done),
        .fft_done_buf    (fft_done_buf),
        .fr0_en          (fr0_en),
        .fr0_we          (fr0_we),
        .fr0_addr        (fr0_addr),
        .fr0_wdata       (fr0_wdata),
        .fr0_rdata       (fr0_rdata),
        .fr1_en          (fr1_en),
        .fr1_we          (fr1_we),
        .fr1_addr        (fr1_addr),
        .fr1_wdata       (fr1_wdata),
        .fr1_rdata       (fr1_rdata),
        .ew_valid        (ew_valid),
        .ew_bank         (ew_bank),
        .ew_odd          (ew_odd),
        .ew_addr         (ew_addr),
        .ew_data         (ew_data),
        .est_armed       (est_armed),
        .est_swap        (est_swap),
        .est_read_bank   (est_read_bank),
        .pw_valid        (pw_valid),
        .pw_addr         (pw_addr),
        .pw_data         (pw_data),
        .pair_count      (pair_count),
        .sym_en          (sym_en),
        .sym_we          (sym_we),
        .sym_addr        (sym_addr),
        .sym_wdata       (sym_wdata),
        .sym_rdata       (sym_rdata),
        .est_en          (est_en),
        .est_we          (est_we),
        .est_addr        (est_addr),
        .est_wdata       (est_wdata),
        .est_rdata       (est_rdata),
        .par_en          (par_en),
        .par_we          (par_we),
        .par_addr        (par_addr),
        .par_wdata       (par_wdata),
        .par_rdata       (par_rdata),
        .lane_active     (lane_active),
        .pair_load       (pair_load),
        .pair_index      (pair_index),
        .pair_data       (pair_data),
        .yh_load         (yh_load),
        .y_word          (y_word),
        .h_word          (h_word),
        .cmd_valid       (cmd_valid),
        .cmd_proj        (cmd_proj),
        .cmd_pair        (cmd_pair),
        .cmd_first       (cmd_first),
        .cmd_last        (cmd_last),
        .cmd_bin         (cmd_bin),
        .cmd_gain        (cmd_gain),
        .dec_valid       (dec_valid),
        .dec_sub         (dec_sub),
        .dec_out         (dec_out),
        .dec_null        (dec_null),
        .lane_norm_x     (lane_norm_x),
        .lane_norm_y     (lane_norm_y),
        .lane_norm_1     (lane_norm_1),
        .lane_proj_shift (lane_proj_shift),
        .lane_rel_shift  (lane_rel_shift)
    );

    // TIME-SYMBOL RAMS
    pim_sram_512x32 u_sym_ram0 (
        .clk   (clk),
        .en    (sym_en[0]),
        .we    (sym_we[0]),
        .addr  (sym_addr[0]),
        .wdata (sym_wdata[0]),
        .rdata (sym_rdata[0])
    );

    pim_sram_512x32 u_sym_ram1 (
        .clk   (clk),
        .en    (sym_en[1]),
        .we    (sym_we[1]),
        .addr  (sym_addr[1]),
        .wdata (sym_wdata[1]),
        .rdata (sym_rdata[1])
    );

    pim_sram_512x32 u_sym_ram2 (
        .clk   (clk),
        .en    (sym_en[2]),
        .we    (sym_we[2]),
        .addr  (sym_addr[2]),
        .wdata (sym_wdata[2]),
        .rdata (sym_rdata[2])
    );

    pim_sram_512x32 u_sym_ram3 (
        .clk   (clk),
        .en    (sym_en[3]),
        .we    (sym_we[3]),
        .addr  (sym_addr[3]),
        .wdata (sym_wdata[3]),
        .rdata (sym_rdata[3])
    );

    // ESTIMATE RAMS
    pim_sram_512x32 u_est_ram0 (
        .clk   (clk),
        .en    (est_en[0]),
        .we    (est_we[0]),
        .addr  (est_addr[0]),
        .wdata (est_wdata[0]),
        .rdata (est_rdata[0])
    );

    pim_sram_512x32 u_est_ram1 (
        .clk   (clk),
        .en    (est_en[1]),
        .we    (est_we[1]),
        .addr  (est_addr[1]),
        .wdata (est_wdata[1]),
        .rdata (est_rdata[1])
    );

    pim_sram_512x32 u_est_ram2 (
        .clk   (clk),
        .en    (est_en[2]),
        .we    (est_we[2]),
        .addr  (est_addr[2]),
        .wdata (est_wdata[2]),
        .rdata (est_rdata[2])
    );

    pim_sram_512x32 u_est_ram3 (
        .clk   (clk),
        .en    (est_en[3]),
        .we    (est_we[3]),
        .addr  (est_addr[3]),
        .wdata (est_wdata[3]),
        .rdata (est_rdata[3])
    );

    // PAIR LIST RAM
    pim_sram_512x32 u_par_ram (
        .clk   (clk),
        .en    (par_en),
        .we    (par_we),
        .addr  (par_addr),
        .wdata (par_wdata),
        .rdata (par_rdata)
    );

    // BIN LANES
    logic [NUM_LANES-1:0]       out_valid;
    logic [NUM_LANES-1:0][31:0] out_word;

    genvar lane;
    generate
        for (lane = 0; lane < NUM_LANES; lane = lane + 1) begin : g_lane
            bin_lane u_bin_lane (
                .clk        (clk),
                .rst_n      (core_rst_n),
                .test_en    (scan_en),
                .active     (lane_active[lane]),
                .run        (run),
                .pair_load  (pair_load[lane]),
                .pair_index (pair_index),
                .pair_data  (pair_data),
                .yh_load    (yh_load[lane]),
                .y_word     (y_word[lane]),
                .h_word     (h_word[lane]),
                .cmd_valid  (cmd_valid),
                .cmd_proj   (cmd_proj),
                .cmd_pair   (cmd_pair),
                .cmd_first  (cmd_first),
                .cmd_last   (cmd_last),
                .cmd_bin    (cmd_bin),
                .cmd_gain   (cmd_gain),
                .dec_valid  (dec_valid),
                .dec_sub    (dec_sub),
                .dec_out    (dec_out),
                .dec_null   (dec_null),
                .norm_x     (lane_norm_x),
                .norm_y     (lane_norm_y),
                .norm_1     (lane_norm_1),
                .proj_shift (lane_proj_shift[lane]),
                .rel_shift  (lane_rel_shift[lane]),
                .out_valid  (out_valid[lane]),
                .out_word   (out_word[lane])
            );
        end
    endgenerate

    // OUTPUT STAGE
    logic        out_wr_en;
    logic [7:0]  out_wr_addr;
    logic [31:0] out_wr_data;
    logic        out_rd_en;
    logic [7:0]  out_rd_addr;
    logic [31:0] out_rd_data;

    out_stage #(
        .NUM_LANES (NUM_LANES)
    ) u_out_stage (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .out_valid  (out_valid),
        .out_word   (out_word),
        .run        (run),
        .wr_en      (out_wr_en),
        .wr_addr    (out_wr_addr),
        .wr_data    (out_wr_data),
        .rd_en      (out_rd_en),
        .rd_addr    (out_rd_addr),
        .rd_data    (out_rd_data),
        .bin_valid  (bin_valid),
        .bin_ready  (bin_ready),
        .bin_data   (bin_data),
        .bin_rel    (bin_rel),
        .bin_stream (bin_stream),
        .bin_index  (bin_index)
    );

    pim_sram_256x32 u_out_ram (
        .clk     (clk),
        .wr_en   (out_wr_en),
        .wr_addr (out_wr_addr),
        .wr_data (out_wr_data),
        .rd_en   (out_rd_en),
        .rd_addr (out_rd_addr),
        .rd_data (out_rd_data)
    );

endmodule
