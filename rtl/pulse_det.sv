// Pulse-pair detector for the sixteen sample streams.
module pulse_det (
    input  logic         clk,
    // rst_n also enables the stage checks, which hold no logic.
    /* verilator lint_off SYNCASYNCNET */
    input  logic         rst_n,
    /* verilator lint_on SYNCASYNCNET */
    input  logic         scan_en,

    input  logic         s_valid,
    input  logic [31:0]  s_data,
    input  logic [3:0]   s_stream,
    input  logic [6:0]   s_index,
    input  logic [1:0]   s_sym_mod3,
    input  logic         s_first,

    input  logic         det_en,
    input  logic [18:0]  thresh,

    output logic         bl_valid,
    output logic [3:0]   bl_stream,
    output logic [6:0]   bl_c1,
    output logic [6:0]   bl_c2,

    output logic         pw_valid,
    output logic [8:0]   pw_addr,
    output logic [31:0]  pw_data,
    output logic [143:0] pair_count,
    output logic         pair_ovf
);

    localparam int unsigned STREAMS    = 16;
    localparam int unsigned OLDEST_TAP = 25;
    localparam int unsigned HISTORY    = OLDEST_TAP * STREAMS + 1;
    localparam int unsigned MAX_PAIRS  = 6;
    localparam int signed   WINDOW     = 22;
    localparam int signed   SYMBOL     = 150;  // half samples a symbol
    localparam int signed   SPAN_X     = 15;
    localparam int signed   SPAN_Y     = 45;

    typedef struct packed {
        logic [3:0] stream;
        logic [6:0] index;
        logic [1:0] mod3;
        logic       first;
        logic       act;
    } tag_t;

    // ENABLE AND HISTORY DEPTH
    // The enable is taken at each symbol start. Taps older than the rounds
    // seen since the enabling symbol start read as zero, which clears the
    // history without touching the chain.
    logic       det_act;
    logic [4:0] rounds;
    logic       symbol_start;
    logic       act_now;
    logic [4:0] rounds_now;

    assign symbol_start = (s_stream == 4'd0) && (s_index == 7'd0);
    assign act_now      = symbol_start ? det_en : det_act;

    always_comb begin
        rounds_now = rounds;
        if (s_stream == 4'd0) begin
            if (symbol_start && det_en && !det_act) begin
                rounds_now = 5'd0;
            end else if (rounds != 5'(OLDEST_TAP)) begin
                rounds_now = rounds + 5'd1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            det_act <= 1'b0;
            rounds  <= 5'd0;
        end else if (s_valid) begin
            det_act <= act_now;
            rounds  <= rounds_now;
        end
    end

    // ENERGY PRODUCTS
    // Squares are split into byte products, each formed in two stages from
    // two 8x4 products, so that no stage holds more than an 8x4 multiplier.
    logic               v0;
    tag_t               tag0;
    logic [4:0]         rounds0;
    logic signed [11:0] hh_upper_i;
    logic signed [11:0] hh_upper_q;
    logic signed [11:0] hh_lower_i;
    logic signed [11:0] hh_lower_q;
    logic signed [11:0] hl_upper_i;
    logic signed [11:0] hl_upper_q;
    logic signed [11:0] hl_lower_i;
    logic signed [11:0] hl_lower_q;
    logic        [11:0] ll_upper_i;
    logic        [11:0] ll_upper_q;
    logic        [11:0] ll_lower_i;
    logic        [11:0] ll_lower_q;
    logic signed [7:0]  high_i;
    logic signed [7:0]  high_q;

    assign high_i = s_data[15:8];
    assign high_q = s_data[31:24];

    always_ff @(posedge clk) begin
        tag0       <= '{stream: s_stream, index: s_index, mod3: s_sym_mod3,
                        first: s_first, act: act_now};
        rounds0    <= rounds_now;
        hh_upper_i <= 12'(high_i) * 12'($signed(high_i[7:4]));
        hh_upper_q <= 12'(high_q) * 12'($signed(high_q[7:4]));
        hh_lower_i <= 12'(high_i) * 12'($signed({1'b0, high_i[3:0]}));
        hh_lower_q <= 12'(high_q) * 12'($signed({1'b0, high_q[3:0]}));
        hl_upper_i <= 12'(high_i) * 12'($signed({1'b0, s_data[7:4]}));
        hl_upper_q <= 12'(high_q) * 12'($signed({1'b0, s_data[23:20]}));
        hl_lower_i <= 12'(high_i) * 12'($signed({1'b0, s_data[3:0]}));
        hl_lower_q <= 12'(high_q) * 12'($signed({1'b0, s_data[19:16]}));
        ll_upper_i <= 12'(s_data[7:0]) * 12'(s_data[7:4]);
        ll_upper_q <= 12'(s_data[23:16]) * 12'(s_data[23:20]);
        ll_lower_i <= 12'(s_data[7:0]) * 12'(s_data[3:0]);
        ll_lower_q <= 12'(s_data[23:16]) * 12'(s_data[19:16]);
    end

    logic               v1;
    tag_t               tag1;
    logic [4:0]         rounds1;
    logic        [14:0] sq_hh_i;
    logic        [14:0] sq_hh_q;
    logic signed [16:0] sq_hl_i;
    logic signed [16:0] sq_hl_q;
    logic        [15:0] sq_ll_i;
    logic        [15:0] sq_ll_q;

    always_ff @(posedge clk) begin
        tag1    <= tag0;
        rounds1 <= rounds0;
        sq_hh_i <= 15'((16'(hh_upper_i) <<< 4) + 16'(hh_lower_i));
        sq_hh_q <= 15'((16'(hh_upper_q) <<< 4) + 16'(hh_lower_q));
        sq_hl_i <= 17'((17'(hl_upper_i) <<< 4) + 17'(hl_lower_i));
        sq_hl_q <= 17'((17'(hl_upper_q) <<< 4) + 17'(hl_lower_q));
        sq_ll_i <= (16'(ll_upper_i) << 4) + 16'(ll_lower_i);
        sq_ll_q <= (16'(ll_upper_q) << 4) + 16'(ll_lower_q);
    end

    // ENERGY SUM
    logic               v2;
    tag_t               tag2;
    logic [4:0]         rounds2;
    logic        [15:0] sum_hh;
    logic signed [17:0] sum_hl;
    logic        [16:0] sum_ll;
    /* verilator lint_off UNUSEDSIGNAL */
    logic        [31:0] energy_full;   // low half only carries into the energy
    /* verilator lint_on UNUSEDSIGNAL */
    logic        [15:0] energy;

    always_ff @(posedge clk) begin
        tag2    <= tag1;
        rounds2 <= rounds1;
        sum_hh  <= 16'(sq_hh_i) + 16'(sq_hh_q);
        sum_hl  <= 18'(sq_hl_i) + 18'(sq_hl_q);
        sum_ll  <= 17'(sq_ll_i) + 17'(sq_ll_q);
    end

    // I*I + Q*Q is at most 2^31, so the shifted energy never exceeds 32768
    // and the 16-bit saturation of the definition has nothing to clamp.
    assign energy_full = {sum_hh, 16'd0} + 32'({{14{sum_hl[17]}}, sum_hl} <<< 9) + 32'(sum_ll);
    assign energy      = energy_full[31:16];

    // ENERGY HISTORY
    // One chain for all streams, shifted once a sample through the gated
    // clock, so tap 16*j holds e[n-j] of the stream just shifted in.
    logic        hist_en;
    logic        hist_clk;
    logic [15:0] energy_chain [HISTORY];

    assign hist_en = v2 & tag2.act;

    pim_clkgate u_hist_gate (
        .clk     (clk),
        .en      (hist_en),
        .test_en (scan_en),
        .gclk    (hist_clk)
    );

    always_ff @(posedge hist_clk) begin
        energy_chain[0] <= energy;
        for (int k = 1; k < int'(HISTORY); k++) begin
            energy_chain[k] <= energy_chain[k - 1];
        end
    end

    // TAP PAIR SUMS
    // The next sample shifts the chain two cycles after this one at the
    // earliest, so the taps are read in the cycle after the shift.
    logic        v3;
    tag_t        tag3;
    logic        tap_use [OLDEST_TAP + 1];
    logic [16:0] tap [OLDEST_TAP + 1];
    logic        v4;
    tag_t        tag4;
    logic [16:0] pair_near [3];   // e[n-k] + e[n-k-1], k = 0..2
    logic [16:0] pair_x [3];      // k = 7..9
    logic [16:0] pair_y [3];      // k = 22..24

    // Tap enables are decoded a stage early to keep the decode out of the
    // adders.
    always_ff @(posedge clk) begin
        tag3 <= tag2;
        for (int j = 0; j <= int'(OLDEST_TAP); j++) begin
            tap_use[j] <= (5'(j) <= rounds2);
        end
    end

    always_comb begin
        for (int j = 0; j <= int'(OLDEST_TAP); j++) begin
            tap[j] = tap_use[j] ? {1'b0, energy_chain[STREAMS * j]} : 17'd0;
        end
    end

    always_ff @(posedge clk) begin
        tag4 <= tag3;
        for (int k = 0; k < 3; k++) begin
            pair_near[k] <= tap[k] + tap[k + 1];
            pair_x[k]    <= tap[k + 7] + tap[k + 8];
            pair_y[k]    <= tap[k + 22] + tap[k + 23];
        end
    end

    // TEMPLATE SUMS
    // L(2m+1) = 2(e[m] + e[m+1]) and L(2m) is the sum of the two pairs
    // around e[m].
    logic        v5;
    tag_t        tag5;
    logic [17:0] near [4];    // L(2n-1) .. L(2n-4)
    logic [17:0] far_x [4];   // L(2n-16) .. L(2n-19)
    logic [17:0] far_y [4];   // L(2n-46) .. L(2n-49)

    always_ff @(posedge clk) begin
        tag5     <= tag4;
        near[0]  <= {pair_near[0], 1'b0};
        near[1]  <= 18'(pair_near[0]) + 18'(pair_near[1]);
        near[2]  <= {pair_near[1], 1'b0};
        near[3]  <= 18'(pair_near[1]) + 18'(pair_near[2]);
        far_x[0] <= 18'(pair_x[0]) + 18'(pair_x[1]);
        far_x[1] <= {pair_x[1], 1'b0};
        far_x[2] <= 18'(pair_x[1]) + 18'(pair_x[2]);
        far_x[3] <= {pair_x[2], 1'b0};
        far_y[0] <= 18'(pair_y[0]) + 18'(pair_y[1]);
        far_y[1] <= {pair_y[1], 1'b0};
        far_y[2] <= 18'(pair_y[1]) + 18'(pair_y[2]);
        far_y[3] <= {pair_y[2], 1'b0};
    end

    // PAIR METRICS
    // metric[m][0..3] = C(h0-1) .. C(h0+2) with h0 = 2n-3-D.
    logic        v6;
    tag_t        tag6;
    logic [18:0] metric_x [4];
    logic [18:0] metric_y [4];

    always_ff @(posedge clk) begin
        tag6 <= tag5;
        for (int k = 0; k < 4; k++) begin
            metric_x[k] <= 19'(far_x[3 - k]) + 19'(near[3 - k]);
            metric_y[k] <= 19'(far_y[3 - k]) + 19'(near[3 - k]);
        end
    end

    // PEAKS PER MODE
    logic        v7;
    tag_t        tag7;
    logic        found_x;
    logic        found_y;
    logic        late_x;       // peak at h0+1 rather than h0
    logic        late_y;
    logic [18:0] peak_x;
    logic [18:0] peak_y;
    logic        early_hit_x;
    logic        late_hit_x;
    logic        early_hit_y;
    logic        late_hit_y;

    assign early_hit_x = (metric_x[1] >= thresh) && (metric_x[1] > metric_x[0]) && (metric_x[1] >= metric_x[2]);
    assign late_hit_x  = (metric_x[2] >= thresh) && (metric_x[2] > metric_x[1]) && (metric_x[2] >= metric_x[3]);
    assign early_hit_y = (metric_y[1] >= thresh) && (metric_y[1] > metric_y[0]) && (metric_y[1] >= metric_y[2]);
    assign late_hit_y  = (metric_y[2] >= thresh) && (metric_y[2] > metric_y[1]) && (metric_y[2] >= metric_y[3]);

    always_ff @(posedge clk) begin
        tag7    <= tag6;
        found_x <= early_hit_x | late_hit_x;
        found_y <= early_hit_y | late_hit_y;
        late_x  <= late_hit_x;
        late_y  <= late_hit_y;
        peak_x  <= late_hit_x ? metric_x[2] : metric_x[1];
        peak_y  <= late_hit_y ? metric_y[2] : metric_y[1];
    end

    // PAIR PICK AND RECORDS
    // p = h - 2(n - i) = 2i - 3 - D + k is the first pulse in half samples
    // from the start of the sample's symbol.
    logic              pick;
    logic              pick_y;
    logic              late;
    logic signed [9:0] span;
    logic signed [9:0] first_pos;
    logic signed [9:0] second_pos;
    logic              prev_in2;
    logic              this_in1;
    logic              this_in2;
    logic [15:0]       amplitude;
    logic [1:0]        prev_buf;

    assign pick_y     = found_y && (!found_x || (peak_y > peak_x));
    assign pick       = v7 && tag7.act && (found_x || found_y);
    assign late       = pick_y ? late_y : late_x;
    assign span       = pick_y ? 10'(SPAN_Y) : 10'(SPAN_X);
    assign second_pos = 10'({tag7.index, 1'b0}) - 10'sd3 + 10'(late);
    assign first_pos  = second_pos - span;
    assign prev_in2   = (second_pos < 0);
    assign this_in1   = (first_pos >= 10'(WINDOW));
    assign this_in2   = (second_pos >= 10'(WINDOW));
    assign amplitude  = pick_y ? peak_y[18:3] : peak_x[18:3];
    assign prev_buf   = (tag7.mod3 == 2'd0) ? 2'd2 : tag7.mod3 - 2'd1;

    // Pair word: [8:0] position, [9] mode, [10] in1, [11] in2, [27:12] amplitude.
    logic        rec_prev_valid;
    logic        rec_this_valid;
    logic [1:0]  rec_prev_buf;
    logic [1:0]  rec_this_buf;
    logic [31:0] rec_prev_word;
    logic [31:0] rec_this_word;
    logic [3:0]  rec_stream;
    logic [8:0]  prev_pos;

    assign prev_pos = 9'(first_pos + 10'(SYMBOL));

    // A pair that starts before the symbol also goes into the list of the
    // symbol before, which does not exist for the first symbol.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rec_prev_valid <= 1'b0;
            rec_this_valid <= 1'b0;
            bl_valid       <= 1'b0;
            bl_stream      <= 4'd0;
            bl_c1          <= 7'd0;
            bl_c2          <= 7'd0;
        end else begin
            rec_prev_valid <= pick && (first_pos < 0) && !tag7.first;
            rec_this_valid <= pick && (this_in1 || this_in2);
            bl_valid       <= pick;
            if (pick) begin
                bl_stream <= tag7.stream;
                bl_c1     <= 7'd3 + 7'(span) - 7'(late);
                bl_c2     <= 7'd3 - 7'(late);
            end
        end
    end

    always_ff @(posedge clk) begin
        rec_stream    <= tag7.stream;
        rec_prev_buf  <= prev_buf;
        rec_this_buf  <= tag7.mod3;
        rec_prev_word <= {4'd0, amplitude, prev_in2, 1'b1, pick_y, prev_pos};
        rec_this_word <= {4'd0, amplitude, this_in2, this_in1, pick_y, first_pos[8:0]};
    end

    // LIST WRITES
    // The two records of one pick go out in consecutive cycles, and a pick
    // comes at most every second cycle, so the writes never collide. The
    // chosen record is registered before its count is looked up.
    logic        held_valid;
    logic [1:0]  held_buf;
    logic [31:0] held_word;
    logic [3:0]  held_stream;
    logic        issue;
    logic [1:0]  issue_buf;
    logic [3:0]  issue_stream;
    logic [31:0] issue_word;
    logic        issue_free;
    logic [2:0]  issue_count;
    logic [2:0]  list_count [3][STREAMS];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_valid <= 1'b0;
            issue      <= 1'b0;
        end else begin
            held_valid <= rec_this_valid;
            issue      <= rec_prev_valid | held_valid;
        end
    end

    always_ff @(posedge clk) begin
        held_buf     <= rec_this_buf;
        held_word    <= rec_this_word;
        held_stream  <= rec_stream;
        issue_buf    <= rec_prev_valid ? rec_prev_buf : held_buf;
        issue_stream <= rec_prev_valid ? rec_stream : held_stream;
        issue_word   <= rec_prev_valid ? rec_prev_word : held_word;
    end

    assign issue_count = list_count[issue_buf][issue_stream];
    assign issue_free  = (issue_count < 3'(MAX_PAIRS));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pw_valid <= 1'b0;
            pw_addr  <= 9'd0;
            pw_data  <= 32'd0;
            pair_ovf <= 1'b0;
        end else begin
            pw_valid <= issue && issue_free;
            pair_ovf <= issue && !issue_free;
            if (issue && issue_free) begin
                pw_addr <= {issue_buf, issue_stream, issue_count};
                pw_data <= issue_word;
            end
        end
    end

    // LIST COUNTS
    // Counts run on the free clock, so a list is cleared at its stream's
    // symbol start even while the detector is disabled.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int b = 0; b < 3; b++) begin
                for (int s = 0; s < int'(STREAMS); s++) begin
                    list_count[b][s] <= 3'd0;
                end
            end
        end else begin
            for (int b = 0; b < 3; b++) begin
                for (int s = 0; s < int'(STREAMS); s++) begin
                    if (s_valid && (s_index == 7'd0) && (s_sym_mod3 == 2'(b)) && (s_stream == 4'(s))) begin
                        list_count[b][s] <= 3'd0;
                    end else if (issue && issue_free && (issue_buf == 2'(b)) && (issue_stream == 4'(s))) begin
                        list_count[b][s] <= list_count[b][s] + 3'd1;
                    end
                end
            end
        end
    end

    always_comb begin
        for (int b = 0; b < 3; b++) begin
            for (int s = 0; s < int'(STREAMS); s++) begin
                pair_count[(b * STREAMS + s) * 3 +: 3] = list_count[b][s];
            end
        end
    end

    // STAGE VALIDS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            v0 <= 1'b0;
            v1 <= 1'b0;
            v2 <= 1'b0;
            v3 <= 1'b0;
            v4 <= 1'b0;
            v5 <= 1'b0;
            v6 <= 1'b0;
            v7 <= 1'b0;
        end else begin
            v0 <= s_valid;
            v1 <= v0;
            v2 <= v1;
            v3 <= v2;
            v4 <= v3;
            v5 <= v4;
            v6 <= v5;
            v7 <= v6;
        end
    end

    // ASSERTIONS
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(rec_prev_valid && held_valid))
                else $error("pulse_det: two list writes in one cycle");
            assert (!(v6 && ((early_hit_x && late_hit_x) || (early_hit_y && late_hit_y))))
                else $error("pulse_det: two peaks of one mode on one sample");
        end
    end

endmodule
