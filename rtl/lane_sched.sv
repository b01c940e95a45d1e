// Lane scheduler: symbol and round sequencing, buffer ownership and the shared RAM ports.
module lane_sched #(
    parameter int NUM_LANES = 4
) (
    input  logic                        clk,
    // rst_n also enables the port checks, which hold no logic.
    /* verilator lint_off SYNCASYNCNET */
    input  logic                        rst_n,
    /* verilator lint_on SYNCASYNCNET */
    input  logic                        run,

    // register settings and the symbol count
    input  logic [527:0]                gain_flat,
    input  logic [15:0]                 norm_x,
    input  logic [15:0]                 norm_y,
    input  logic [15:0]                 norm_1,
    input  logic [4:0]                  proj_shift,
    input  logic [4:0]                  rel_shift,
    output logic                        symbols_done,

    // blanker
    input  logic                        tw_valid,
    input  logic                        tw_buf,
    input  logic                        tw_ram_odd,
    input  logic [8:0]                  tw_addr,
    input  logic [31:0]                 tw_data,
    input  logic                        tbuf_done,
    input  logic                        tbuf_done_buf,
    output logic [1:0]                  tbuf_busy,

    // FFT
    output logic                        fft_start,
    output logic                        fft_buf,
    input  logic                        fft_done,
    input  logic                        fft_done_buf,
    input  logic                        fr0_en,
    input  logic                        fr0_we,
    input  logic [8:0]                  fr0_addr,
    input  logic [31:0]                 fr0_wdata,
    output logic [31:0]                 fr0_rdata,
    input  logic                        fr1_en,
    input  logic                        fr1_we,
    input  logic [8:0]                  fr1_addr,
    input  logic [31:0]                 fr1_wdata,
    output logic [31:0]                 fr1_rdata,

    // estimate port
    input  logic                        ew_valid,
    input  logic                        ew_bank,
    input  logic                        ew_odd,
    input  logic [8:0]                  ew_addr,
    input  logic [31:0]                 ew_data,
    input  logic                        est_armed,
    output logic                        est_swap,
    output logic                        est_read_bank,

    // pulse detector
    input  logic                        pw_valid,
    input  logic [8:0]                  pw_addr,
    input  logic [31:0]                 pw_data,
    input  logic [143:0]                pair_count,

    // u_sym_ram0..3
    output logic [3:0]                  sym_en,
    output logic [3:0]                  sym_we,
    output logic [3:0][8:0]             sym_addr,
    output logic [3:0][31:0]            sym_wdata,
    input  logic [3:0][31:0]            sym_rdata,

    // u_est_ram0..3
    output logic [3:0]                  est_en,
    output logic [3:0]                  est_we,
    output logic [3:0][8:0]             est_addr,
    output logic [3:0][31:0]            est_wdata,
    input  logic [3:0][31:0]            est_rdata,

    // u_par_ram
    output logic                        par_en,
    output logic                        par_we,
    output logic [8:0]                  par_addr,
    output logic [31:0]                 par_wdata,
    // The lanes take neither the pair amplitude nor the position bits above
    // the 128-point phase grid.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0]                 par_rdata,
    /* verilator lint_on UNUSEDSIGNAL */

    // lanes
    output logic [NUM_LANES-1:0]        lane_active,
    output logic [NUM_LANES-1:0]        pair_load,
    output logic [2:0]                  pair_index,
    output logic [9:0]                  pair_data,
    output logic [NUM_LANES-1:0]        yh_load,
    output logic [NUM_LANES-1:0][31:0]  y_word,
    output logic [NUM_LANES-1:0][31:0]  h_word,
    output logic                        cmd_valid,
    output logic                        cmd_proj,
    output logic [2:0]                  cmd_pair,
    output logic                        cmd_first,
    output logic                        cmd_last,
    output logic [5:0]                  cmd_bin,
    output logic [15:0]                 cmd_gain,
    output logic                        dec_valid,
    output logic                        dec_sub,
    output logic                        dec_out,
    output logic                        dec_null,
    output logic [15:0]                 lane_norm_x,
    output logic [15:0]                 lane_norm_y,
    output logic [15:0]                 lane_norm_1,
    output logic [NUM_LANES-1:0][4:0]   lane_proj_shift,  // one copy for each lane
    output logic [NUM_LANES-1:0][4:0]   lane_rel_shift
);

    // TIME BUFFER OWNERSHIP
    // A buffer is filled by the blanker, transformed in place by the FFT, read
    // by the lanes for one lane symbol, then released to the blanker again.
    typedef enum logic [2:0] {
        BUF_FREE,
        BUF_FULL,
        BUF_FFT,
        BUF_READY,
        BUF_LANES
    } buf_state_t;

    buf_state_t buf_state [2];
    logic       fft_next;           // next buffer for the FFT
    logic       fft_running;
    logic       lane_next;          // next buffer for the lanes
    logic       lane_buf;           // buffer of the current lane symbol
    logic       symbol_start;
    logic       symbol_end;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buf_state[0] <= BUF_FREE;
            buf_state[1] <= BUF_FREE;
            fft_next     <= 1'b0;
            fft_running  <= 1'b0;
            fft_start    <= 1'b0;
            fft_buf      <= 1'b0;
            lane_next    <= 1'b0;
            lane_buf     <= 1'b0;
        end else begin
            fft_start <= 1'b0;
            if (tbuf_done) begin
                buf_state[tbuf_done_buf] <= BUF_FULL;
            end
            if (!fft_running && !fft_start && buf_state[fft_next] == BUF_FULL) begin
                buf_state[fft_next] <= BUF_FFT;
                fft_start           <= 1'b1;
                fft_buf             <= fft_next;
                fft_next            <= ~fft_next;
                fft_running         <= 1'b1;
            end
            if (fft_done) begin
                buf_state[fft_done_buf] <= BUF_READY;
                fft_running             <= 1'b0;
            end
            if (symbol_start) begin
                buf_state[lane_next] <= BUF_LANES;
                lane_buf             <= lane_next;
                lane_next            <= ~lane_next;
            end
            if (symbol_end) begin
                buf_state[lane_buf] <= BUF_FREE;
            end
        end
    end

    assign tbuf_busy[0] = buf_state[0] != BUF_FREE;
    assign tbuf_busy[1] = buf_state[1] != BUF_FREE;

    // LANE SYMBOL AND ROUNDS
    // Round r gives lane l the stream r * NUM_LANES + l. The next round's pair
    // lists are fetched while the sequencer finishes the current round's tail.
    typedef enum logic [2:0] {
        SYM_IDLE,
        SYM_FETCH,
        SYM_START,
        SYM_RUN,
        SYM_DRAIN
    } sym_state_t;

    sym_state_t           sym_state;
    logic [3:0]           fetch_base;       // first stream of the fetched round
    logic [3:0]           run_base;         // first stream of the running round
    logic [1:0]           list_buf;         // pair list buffer, lane symbol modulo 3
    logic                 fetch_go;
    logic                 fetch_busy;
    logic                 seq_start;
    logic                 seq_busy;
    logic                 seq_pairs_free;
    logic [NUM_LANES-1:0] lane_fetch;
    logic [NUM_LANES-1:0] lane_run;

    assign symbol_start = sym_state == SYM_IDLE && buf_state[lane_next] == BUF_READY;
    assign symbol_end   = sym_state == SYM_DRAIN && !seq_busy;
    assign seq_start    = sym_state == SYM_START && !fetch_busy && !seq_busy;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sym_state    <= SYM_IDLE;
            fetch_base   <= '0;
            run_base     <= '0;
            list_buf     <= '0;
            fetch_go     <= 1'b0;
            lane_fetch   <= '0;
            lane_run     <= '0;
            symbols_done <= 1'b0;
        end else begin
            fetch_go     <= 1'b0;
            symbols_done <= 1'b0;
            case (sym_state)
                SYM_IDLE: begin
                    if (symbol_start) begin
                        sym_state   <= SYM_FETCH;
                        fetch_base  <= '0;
                    end
                end
                SYM_FETCH: begin
                    fetch_go  <= 1'b1;
                    sym_state <= SYM_START;
                    for (int l = 0; l < NUM_LANES; l++) begin
                        lane_fetch[l] <= 32'(fetch_base) + l < 16;
                    end
                end
                SYM_START: begin
                    // The sequencer takes start in the first enabled cycle in
                    // which it is idle and the pair lists are loaded.
                    if (seq_start && run) begin
                        sym_state <= SYM_RUN;
                        run_base  <= fetch_base;
                        lane_run  <= lane_fetch;
                    end
                end
                SYM_RUN: begin
                    if (seq_pairs_free) begin
                        if (32'(fetch_base) + NUM_LANES >= 16) begin
                            sym_state  <= SYM_DRAIN;
                            lane_fetch <= '0;
                        end else begin
                            sym_state   <= SYM_FETCH;
                            fetch_base  <= fetch_base + 4'(NUM_LANES);
                        end
                    end
                end
                default: begin
                    if (!seq_busy) begin
                        sym_state    <= SYM_IDLE;
                        lane_run     <= '0;
                        list_buf     <= (list_buf == 2'd2) ? 2'd0 : list_buf + 2'd1;
                        symbols_done <= 1'b1;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_active <= '0;
        end else begin
            lane_active <= lane_fetch | lane_run;
        end
    end

    // WORKING COPIES
    // Register writes reach the lanes only at a lane symbol start.
    logic [527:0] gain_copy;

    always_ff @(posedge clk) begin
        if (symbol_start) begin
            gain_copy       <= gain_flat;
            lane_norm_x     <= norm_x;
            lane_norm_y     <= norm_y;
            lane_norm_1     <= norm_1;
            lane_proj_shift <= {NUM_LANES{proj_shift}};
            lane_rel_shift  <= {NUM_LANES{rel_shift}};
        end
    end

    // ESTIMATE BANK SWAP
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            est_swap      <= 1'b0;
            est_read_bank <= 1'b0;
        end else begin
            est_swap <= symbol_start && est_armed;
            if (symbol_start && est_armed) begin
                est_read_bank <= ~est_read_bank;
            end
        end
    end

    // SEQUENCER
    logic       yh_valid;
    logic [1:0] yh_slot;
    logic [5:0] yh_bin;

    lane_seq u_seq (
        .clk        (clk),
        .rst_n      (rst_n),
        .run        (run),
        .start      (seq_start),
        .gain_flat  (gain_copy),
        .busy       (seq_busy),
        .pairs_free (seq_pairs_free),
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
        .yh_valid   (yh_valid),
        .yh_slot    (yh_slot),
        .yh_bin     (yh_bin)
    );

    // PAIR LIST FETCH
    // One entry a cycle, lane by lane. Entries beyond the stream's count load
    // an empty pair without a read. Detector writes win the RAM port, so a
    // read waits while pw_valid is high.
    logic [2:0]  fetch_lane;
    logic [2:0]  fetch_entry;
    logic [3:0]  fetch_stream;
    logic [2:0]  fetch_count;
    logic        fetch_read;
    logic        fetch_step;
    logic        fetch_last;
    logic        fetch_issue;

    assign fetch_stream = fetch_base + 4'(fetch_lane);
    always_comb begin
        fetch_count = '0;
        for (int i = 0; i < 48; i++) begin
            if ({list_buf, fetch_stream} == 6'(i)) begin
                fetch_count = pair_count[i * 3 +: 3];
            end
        end
    end

    assign fetch_read   = fetch_issue && fetch_entry < fetch_count;
    assign fetch_step   = fetch_issue && !(fetch_read && pw_valid);
    assign fetch_last   = fetch_entry == 3'd5
                          && (32'(fetch_lane) == NUM_LANES - 1 || 32'(fetch_stream) == 15);

    logic       load_valid [2];
    logic [2:0] load_lane [2];
    logic [2:0] load_entry [2];
    logic       load_empty [2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_issue   <= 1'b0;
            fetch_lane    <= '0;
            fetch_entry   <= '0;
            load_valid[0] <= 1'b0;
            load_valid[1] <= 1'b0;
        end else begin
            if (fetch_go) begin
                fetch_issue <= 1'b1;
                fetch_lane  <= '0;
                fetch_entry <= '0;
            end else if (fetch_step) begin
                fetch_entry <= (fetch_entry == 3'd5) ? 3'd0 : fetch_entry + 3'd1;
                if (fetch_entry == 3'd5) begin
                    fetch_lane <= fetch_lane + 3'd1;
                end
                if (fetch_last) begin
                    fetch_issue <= 1'b0;
                end
            end
            load_valid[0] <= fetch_step;
            load_valid[1] <= load_valid[0];
        end
    end

    always_ff @(posedge clk) begin
        load_lane[0]  <= fetch_lane;
        load_entry[0] <= fetch_entry;
        load_empty[0] <= !fetch_read;
        load_lane[1]  <= load_lane[0];
        load_entry[1] <= load_entry[0];
        load_empty[1] <= load_empty[0];
    end

    assign fetch_busy = fetch_go || fetch_issue || load_valid[0] || load_valid[1];

    always_comb begin
        for (int l = 0; l < NUM_LANES; l++) begin
            pair_load[l] = load_valid[1] && load_lane[1] == 3'(l);
        end
        pair_index = load_entry[1];
        pair_data  = load_empty[1] ? 10'd0 : {par_rdata[11:9], par_rdata[6:0]};
    end

    // BIN AND ESTIMATE READS
    // Lanes 2m and 2m+1 always serve streams of opposite parity, so the lanes
    // sharing one RAM have distinct read slots j = l / 2.
    logic       read_en [2];
    logic [8:0] read_addr [2];
    logic [2:0] read_lane [2];
    logic       read_wait [2];
    logic [2:0] wait_lane [2];
    logic       read_ready [2];
    logic [2:0] ready_lane [2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int p = 0; p < 2; p++) begin
                read_en[p]    <= 1'b0;
                read_wait[p]  <= 1'b0;
                read_ready[p] <= 1'b0;
            end
        end else begin
            for (int p = 0; p < 2; p++) begin
                read_en[p] <= 1'b0;
                for (int l = 0; l < NUM_LANES; l++) begin
                    if (run && yh_valid && lane_run[l] && 2'(l / 2) == yh_slot
                        && (run_base[0] ^ 1'(l)) == 1'(p)) begin
                        read_en[p] <= 1'b1;
                    end
                end
                read_wait[p]  <= read_en[p];
                read_ready[p] <= read_wait[p];
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int p = 0; p < 2; p++) begin
            for (int l = 0; l < NUM_LANES; l++) begin
                if (yh_valid && 2'(l / 2) == yh_slot && (run_base[0] ^ 1'(l)) == 1'(p)) begin
                    read_addr[p] <= {3'((32'(run_base) + l) / 2), yh_bin};
                    read_lane[p] <= 3'(l);
                end
            end
            wait_lane[p]  <= read_lane[p];
            ready_lane[p] <= wait_lane[p];
        end
    end

    always_comb begin
        for (int l = 0; l < NUM_LANES; l++) begin
            logic parity;
            parity     = run_base[0] ^ 1'(l);
            yh_load[l] = read_ready[parity] && ready_lane[parity] == 3'(l);
            y_word[l]  = sym_rdata[{lane_buf, parity}];
            h_word[l]  = est_rdata[{est_read_bank, parity}];
        end
    end

    // TIME BUFFER PORTS
    // Buffer b is rams 2b and 2b+1. Blanker writes, FFT accesses and lane
    // reads never meet on one RAM, because the buffer states keep them apart.
    always_comb begin
        for (int i = 0; i < 4; i++) begin
            logic bank;
            logic parity;
            logic blank_hit;
            logic fft_hit;
            logic lane_hit;
            bank      = 1'(i / 2);
            parity    = 1'(i % 2);
            blank_hit = tw_valid && tw_buf == bank && tw_ram_odd == parity;
            fft_hit   = fft_buf == bank && (parity ? fr1_en : fr0_en);
            lane_hit  = read_en[parity] && lane_buf == bank;
            sym_en[i]    = blank_hit || fft_hit || lane_hit;
            sym_we[i]    = 1'b0;
            sym_addr[i]  = read_addr[parity];
            sym_wdata[i] = tw_data;
            if (blank_hit) begin
                sym_we[i]   = 1'b1;
                sym_addr[i] = tw_addr;
            end else if (fft_hit) begin
                sym_we[i]    = parity ? fr1_we : fr0_we;
                sym_addr[i]  = parity ? fr1_addr : fr0_addr;
                sym_wdata[i] = parity ? fr1_wdata : fr0_wdata;
            end
        end
    end

    assign fr0_rdata = sym_rdata[{fft_buf, 1'b0}];
    assign fr1_rdata = sym_rdata[{fft_buf, 1'b1}];

    // ESTIMATE PORTS
    always_comb begin
        for (int i = 0; i < 4; i++) begin
            logic bank;
            logic parity;
            logic write_hit;
            bank         = 1'(i / 2);
            parity       = 1'(i % 2);
            write_hit    = ew_valid && ew_bank == bank && ew_odd == parity;
            est_en[i]    = write_hit || (read_en[parity] && est_read_bank == bank);
            est_we[i]    = write_hit;
            est_addr[i]  = write_hit ? ew_addr : read_addr[parity];
            est_wdata[i] = ew_data;
        end
    end

    // PAIR RAM PORT
    assign par_en    = pw_valid || fetch_read;
    assign par_we    = pw_valid;
    assign par_addr  = pw_valid ? pw_addr : {list_buf, fetch_stream, fetch_entry};
    assign par_wdata = pw_data;

    // PORT CHECKS
    // Immediate checks let both simulators sample the state arrays before the
    // clock edge. They wait for the core reset.
    always_ff @(posedge clk) begin
        if (rst_n) begin
            for (int i = 0; i < 4; i++) begin
                a_sym_port: assert ($onehot0({tw_valid && tw_buf == 1'(i / 2) && tw_ram_odd == 1'(i % 2),
                                              fft_buf == 1'(i / 2) && (i % 2 == 1 ? fr1_en : fr0_en),
                                              read_en[i % 2] && lane_buf == 1'(i / 2)}));
                a_est_port: assert (!(ew_valid && ew_bank == 1'(i / 2) && ew_odd == 1'(i % 2)
                                      && read_en[i % 2] && est_read_bank == 1'(i / 2)));
            end
            if (tbuf_done) begin
                a_tbuf_done: assert (buf_state[tbuf_done_buf] == BUF_FREE);
            end
            if (fft_done) begin
                a_fft_done: assert (buf_state[fft_done_buf] == BUF_FFT);
            end
        end
    end

endmodule
