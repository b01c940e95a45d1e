`timescale 1ns / 1ps

module bin_lane_tb;

    // SIZES
    parameter int NUM_LANES = 4;
    parameter bit SEQUENCER = 1'b0;     // commands from lane_seq instead of the testbench
    localparam int STREAMS = 16;
    localparam int BINS = 64;
    localparam int PAIRS = 6;
    localparam int PASSES = 5;
    localparam int ITERATIONS = 4;
    localparam int JOB_WORDS = 1 + PAIRS + 2 * BINS;
    localparam int ROUNDS = (STREAMS + NUM_LANES - 1) / NUM_LANES;
    localparam int MAX_SCHEDULE = 4096;
    localparam int MAX_ERRORS = 20;

    // The contract of the lane: one product a cycle, five passes, at most
    // 12 enabled cycles from a pass's final projection sum to the next
    // pass's first decision.
    localparam int PRODUCTS_PER_STREAM = 3072;
    localparam int FILL_LIMIT = 12;

    // CLOCK AND RESET
    // Reset falls after time 0 so that the lanes' asynchronous reset sees an edge.
    logic clk = 1'b0;
    logic rst_n = 1'b1;

    always #4.63 clk = ~clk;

    initial begin
        #1 rst_n = 1'b0;
    end

    // CASE FILES
    string case_dir;
    logic [31:0] settings_mem [0:36];
    logic [31:0] job_mem [0:STREAMS*JOB_WORDS-1];
    logic [3:0]  decision_mem [0:STREAMS*ITERATIONS*BINS-1];
    logic [31:0] z_mem [0:STREAMS*PASSES*BINS-1];       // four iterations, then the output pass
    logic [31:0] residual_mem [0:STREAMS*ITERATIONS*BINS-1];
    logic [79:0] acc_mem [0:STREAMS*ITERATIONS*PAIRS-1];
    logic [31:0] amplitude_mem [0:STREAMS*ITERATIONS*PAIRS-1];
    logic [31:0] out_mem [0:STREAMS*BINS-1];
    logic [31:0] count_mem [0:2];

    function automatic string case_file(string name);
        return {case_dir, "/", name};
    endfunction

    // SETTINGS
    function automatic logic [15:0] gain_at(int k);
        return settings_mem[k <= 32 ? k : 64 - k][15:0];
    endfunction

    logic [15:0] norm_x;
    logic [15:0] norm_y;
    logic [15:0] norm_1;
    logic [4:0]  proj_shift;
    logic [4:0]  rel_shift;

    // BROADCAST COMMANDS
    logic        run;
    logic        cmd_valid;
    logic        cmd_proj;
    logic [2:0]  cmd_pair;
    logic        cmd_first;
    logic        cmd_last;
    logic [5:0]  cmd_bin;
    logic [15:0] cmd_gain;
    logic        dec_valid;
    logic        dec_sub;
    logic        dec_out;
    logic        dec_null;

    // PER-LANE INPUTS AND OUTPUTS
    logic        active [NUM_LANES];
    logic        pair_load [NUM_LANES];
    logic [2:0]  pair_index;
    logic [9:0]  pair_data [NUM_LANES];
    logic        yh_load [NUM_LANES];
    logic [31:0] y_word [NUM_LANES];
    logic [31:0] h_word [NUM_LANES];
    logic        out_valid [NUM_LANES];
    logic [31:0] out_word [NUM_LANES];
    int          lane_job [NUM_LANES];   // stream served, -1 when idle

    // SCHEDULE
    // One entry per enabled cycle of a stream, the same for every lane.
    typedef struct packed {
        logic       cmd_valid;
        logic       cmd_proj;
        logic [2:0] cmd_pair;
        logic [5:0] cmd_bin;
        logic       dec_valid;
        logic [2:0] dec_pass;
        logic [5:0] dec_bin;
        logic       yh_request;
        logic [5:0] yh_bin;
    } slot_t;

    slot_t schedule [MAX_SCHEDULE];
    int    schedule_length;
    int    early_start = 0;

    function automatic bit data_bin(int k);
        return (k >= 1 && k <= 25) || (k >= 39 && k <= 63);
    endfunction

    task automatic put_command(int e, bit proj, int pair, int k);
        if (schedule[e].cmd_valid) begin
            $fatal(1, "schedule: two products in enabled cycle %0d", e);
        end
        schedule[e].cmd_valid = 1'b1;
        schedule[e].cmd_proj = proj;
        schedule[e].cmd_pair = 3'(pair);
        schedule[e].cmd_bin = 6'(k);
    endtask

    task automatic put_decision(int e, int pass, int k);
        schedule[e].dec_valid = 1'b1;
        schedule[e].dec_pass = 3'(pass);
        schedule[e].dec_bin = 6'(k);
    endtask

    task automatic put_request(int e, int k);
        schedule[e].yh_request = 1'b1;
        schedule[e].yh_bin = 6'(k);
    endtask

    // Decision k of a pass is sent in enabled cycle D_k. A decision takes
    // Z[k] one cycle later and selects R[k] five cycles later, as the
    // residual register loads. A product takes its factor four cycles after
    // its command, straight from that select, and its sum is complete eight
    // cycles after it. An amplitude is written 11 cycles after the last
    // projection command of its pair. So pass 1 sends bin k's projections
    // from D_k + 1, a fused pass sends bin k+1's subtractions with decision k
    // and bin k's projections six cycles later, and the next pass's
    // subtractions start three cycles after the last projection command,
    // when the first new amplitude is written in time for its operand read.
    task automatic build_schedule();
        int decision;
        int last_projection;
        int start;
        for (int e = 0; e < MAX_SCHEDULE; e++) begin
            schedule[e] = '0;
        end

        start = 4;
        for (int k = 0; k < BINS; k++) begin
            decision = start + 6 * k;
            put_request(k == 0 ? decision - 2 : decision - 5, k);
            put_decision(decision, 1, k);
            for (int q = 0; q < PAIRS; q++) begin
                put_command(decision + 1 + q, 1'b1, q, k);
            end
        end
        last_projection = start + 6 * 63 + 6;

        for (int pass = 2; pass <= ITERATIONS; pass++) begin
            start = last_projection + 3 - early_start;
            for (int k = 0; k < BINS; k++) begin
                decision = start + 12 + 12 * k;
                put_request(k == 0 ? decision - 2 : decision - 11, k);
                put_decision(decision, pass, k);
                for (int q = 0; q < PAIRS; q++) begin
                    put_command(decision - 12 + q, 1'b0, q, k);
                    put_command(decision + 6 + q, 1'b1, q, k);
                end
            end
            last_projection = start + 12 + 12 * 63 + 11;
        end

        start = last_projection + 3 - early_start;
        for (int k = 0; k < BINS; k++) begin
            decision = start + 12 + 6 * k;
            put_request(k == 0 ? decision - 2 : decision - 5, k);
            put_decision(decision, PASSES, k);
            for (int q = 0; q < PAIRS; q++) begin
                put_command(decision - 12 + q, 1'b0, q, k);
            end
        end
        schedule_length = start + 12 + 6 * 63 + 8;
    endtask

    // DEVICES UNDER TEST
    for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
        bin_lane u_lane (
            .clk        (clk),
            .rst_n      (rst_n),
            .test_en    (1'b0),
            .active     (active[lane]),
            .run        (run),
            .pair_load  (pair_load[lane]),
            .pair_index (pair_index),
            .pair_data  (pair_data[lane]),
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
            .norm_x     (norm_x),
            .norm_y     (norm_y),
            .norm_1     (norm_1),
            .proj_shift (proj_shift),
            .rel_shift  (rel_shift),
            .out_valid  (out_valid[lane]),
            .out_word   (out_word[lane])
        );
    end

    // ENABLED CYCLES
    int   enabled;
    logic stream_running = 1'b0;
    int   stall_percent = 0;

    always_ff @(posedge clk) begin
        if (!stream_running) begin
            enabled <= 0;
        end else if (run) begin
            enabled <= enabled + 1;
        end
        run <= ($urandom_range(99) >= stall_percent);
    end

    // COMMAND SEQUENCER
    // With SEQUENCER set, the lanes' own sequencer sends the commands and
    // bin reads, and the testbench only starts it once a round.
    logic        seq_start = 1'b0;
    logic        seq_busy;
    logic [527:0] gain_flat;
    logic        seq_cmd_valid;
    logic        seq_cmd_proj;
    logic [2:0]  seq_cmd_pair;
    logic        seq_cmd_first;
    logic        seq_cmd_last;
    logic [5:0]  seq_cmd_bin;
    logic [15:0] seq_cmd_gain;
    logic        seq_dec_valid;
    logic        seq_dec_sub;
    logic        seq_dec_out;
    logic        seq_dec_null;
    logic        seq_yh_valid;
    logic [1:0]  seq_yh_slot;
    logic [5:0]  seq_yh_bin;

    always_comb begin
        for (int k = 0; k <= 32; k++) begin
            gain_flat[k * 16 +: 16] = settings_mem[k][15:0];
        end
    end

    if (SEQUENCER) begin : g_sequencer
        lane_seq u_seq (
            .clk        (clk),
            .rst_n      (rst_n),
            .run        (run),
            .start      (seq_start),
            .gain_flat  (gain_flat),
            .busy       (seq_busy),
            .pairs_free (),
            .cmd_valid  (seq_cmd_valid),
            .cmd_proj   (seq_cmd_proj),
            .cmd_pair   (seq_cmd_pair),
            .cmd_first  (seq_cmd_first),
            .cmd_last   (seq_cmd_last),
            .cmd_bin    (seq_cmd_bin),
            .cmd_gain   (seq_cmd_gain),
            .dec_valid  (seq_dec_valid),
            .dec_sub    (seq_dec_sub),
            .dec_out    (seq_dec_out),
            .dec_null   (seq_dec_null),
            .yh_valid   (seq_yh_valid),
            .yh_slot    (seq_yh_slot),
            .yh_bin     (seq_yh_bin)
        );
    end else begin : g_no_sequencer
        assign seq_busy = 1'b0;
        assign seq_cmd_valid = 1'b0;
        assign seq_cmd_proj = 1'b0;
        assign seq_cmd_pair = '0;
        assign seq_cmd_first = 1'b0;
        assign seq_cmd_last = 1'b0;
        assign seq_cmd_bin = '0;
        assign seq_cmd_gain = '0;
        assign seq_dec_valid = 1'b0;
        assign seq_dec_sub = 1'b0;
        assign seq_dec_out = 1'b0;
        assign seq_dec_null = 1'b0;
        assign seq_yh_valid = 1'b0;
        assign seq_yh_slot = '0;
        assign seq_yh_bin = '0;
    end

    // ESTIMATE AND BIN READS
    // A request in an enabled cycle returns its word two clock cycles later,
    // whatever run does in between, as the SRAM wrappers do. A sequencer
    // request takes one more cycle, for the address register of the
    // scheduler's port multiplexer, and reaches the two lanes of its slot.
    localparam int READ_LATENCY = SEQUENCER ? 3 : 2;

    logic       request_valid [READ_LATENCY];
    logic [5:0] request_bin [READ_LATENCY];
    logic [1:0] request_slot [READ_LATENCY];
    logic       corrupt = 1'b0;
    int         corrupt_job = -1;

    always_ff @(posedge clk) begin
        if (SEQUENCER) begin
            request_valid[0] <= run && seq_yh_valid;
            request_bin[0]   <= seq_yh_bin;
            request_slot[0]  <= seq_yh_slot;
        end else begin
            request_valid[0] <= run && schedule[enabled].yh_request && stream_running;
            request_bin[0]   <= schedule[enabled].yh_bin;
            request_slot[0]  <= '0;
        end
        for (int stage = 1; stage < READ_LATENCY; stage++) begin
            request_valid[stage] <= request_valid[stage-1];
            request_bin[stage]   <= request_bin[stage-1];
            request_slot[stage]  <= request_slot[stage-1];
        end
    end

    function automatic logic [31:0] y_value(int job, int k);
        logic [31:0] word;
        word = job_mem[job * JOB_WORDS + 1 + PAIRS + k];
        if (corrupt && job == corrupt_job && k == 5) begin
            word[0] = ~word[0];
        end
        return word;
    endfunction

    always_comb begin
        for (int lane = 0; lane < NUM_LANES; lane++) begin
            logic [5:0] k;
            k = request_bin[READ_LATENCY-1];
            yh_load[lane] = request_valid[READ_LATENCY-1] && lane_job[lane] >= 0
                && (!SEQUENCER || int'(request_slot[READ_LATENCY-1]) == lane / 2);
            y_word[lane] = lane_job[lane] >= 0 ? y_value(lane_job[lane], k) : '0;
            h_word[lane] = lane_job[lane] >= 0
                ? job_mem[lane_job[lane] * JOB_WORDS + 1 + PAIRS + BINS + k] : '0;
        end
    end

    // COMMAND DRIVE
    always_comb begin
        slot_t slot;
        slot = schedule[enabled];
        if (SEQUENCER) begin
            cmd_valid = seq_cmd_valid;
            cmd_proj  = seq_cmd_proj;
            cmd_pair  = seq_cmd_pair;
            cmd_bin   = seq_cmd_bin;
            cmd_first = seq_cmd_first;
            cmd_last  = seq_cmd_last;
            cmd_gain  = seq_cmd_gain;
            dec_valid = seq_dec_valid;
            dec_sub   = seq_dec_sub;
            dec_out   = seq_dec_out;
            dec_null  = seq_dec_null;
        end else begin
            cmd_valid = stream_running && slot.cmd_valid;
            cmd_proj  = slot.cmd_proj;
            cmd_pair  = slot.cmd_pair;
            cmd_bin   = slot.cmd_bin;
            cmd_first = slot.cmd_bin == 6'd0;
            cmd_last  = slot.cmd_bin == 6'd63;
            cmd_gain  = gain_at(int'(slot.cmd_bin));
            dec_valid = stream_running && slot.dec_valid;
            dec_sub   = slot.dec_pass >= 3'd2;
            dec_out   = slot.dec_pass == 3'(PASSES);
            dec_null  = !data_bin(int'(slot.dec_bin));
        end
    end

    // REFINEMENT CHECK
    // Each lane's pipeline is mapped to the reference model at its commit
    // points: Z entering the decision multiplier, the decision signs and the
    // residual as the residual register loads, a projection sum entering
    // normalization, an amplitude written back, and an output word. Events of one kind leave the lane in
    // model order, so a counter per kind names the model step they map to.
    int errors = 0;
    int checks = 0;
    int decisions_in [NUM_LANES];
    int decisions_out [NUM_LANES];
    int norms_in [NUM_LANES];
    int norms_out [NUM_LANES];
    int outputs [NUM_LANES];
    int products [NUM_LANES];
    int fills [NUM_LANES];
    int fill_counter [NUM_LANES];
    bit fill_open [NUM_LANES];
    int worst_fill = 0;

    task automatic miss(int lane, string what, logic [79:0] got, logic [79:0] expected);
        errors++;
        if (errors <= MAX_ERRORS) begin
            $error("lane %0d stream %0d: %s is %h, model %h", lane, lane_job[lane], what, got, expected);
        end
    endtask

    function automatic int model_index(int job, int iteration, int item, int size);
        return (job * ITERATIONS + iteration) * size + item;
    endfunction

    for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_check
        always @(posedge clk) begin
            int job;
            int iteration;
            int k;
            int pair;
            logic [3:0] code;
            job = lane_job[lane];
            if (job >= 0 && rst_n) begin
                if (run && cmd_valid) begin
                    products[lane]++;
                end

                // Z into the decision multiplier
                if (run && g_lane[lane].u_lane.dec_in_valid && !g_lane[lane].u_lane.norm_valid) begin
                    iteration = decisions_in[lane] / BINS;
                    k = decisions_in[lane] % BINS;
                    checks++;
                    if ({g_lane[lane].u_lane.z_im, g_lane[lane].u_lane.z_re}
                            !== z_mem[(job * PASSES + iteration) * BINS + k]) begin
                        miss(lane, $sformatf("Z[%0d] of pass %0d", k, iteration + 1),
                             80'({g_lane[lane].u_lane.z_im, g_lane[lane].u_lane.z_re}),
                             80'(z_mem[(job * PASSES + iteration) * BINS + k]));
                    end
                    decisions_in[lane]++;
                end

                // decision and residual, in the cycle that loads the residual
                if (run && g_lane[lane].u_lane.fin_valid && !g_lane[lane].u_lane.fin_out) begin
                    iteration = decisions_out[lane] / BINS;
                    k = decisions_out[lane] % BINS;
                    code = decision_mem[model_index(job, iteration, k, BINS)];
                    checks++;
                    if (code != 4'b0000 && {g_lane[lane].u_lane.c_im_neg, g_lane[lane].u_lane.c_re_neg}
                            !== {code[3], code[1]}) begin
                        miss(lane, $sformatf("c[%0d] signs of iteration %0d", k, iteration + 1),
                             80'({g_lane[lane].u_lane.c_im_neg, g_lane[lane].u_lane.c_re_neg}),
                             80'({code[3], code[1]}));
                    end
                    if (code == 4'b0000 && data_bin(k)) begin
                        miss(lane, $sformatf("data bin %0d with a null decision", k), 80'(k), 80'(code));
                    end
                    if ({g_lane[lane].u_lane.r_im, g_lane[lane].u_lane.r_re}
                            !== residual_mem[model_index(job, iteration, k, BINS)]) begin
                        miss(lane, $sformatf("R[%0d] of iteration %0d", k, iteration + 1),
                             80'({g_lane[lane].u_lane.r_im, g_lane[lane].u_lane.r_re}),
                             80'(residual_mem[model_index(job, iteration, k, BINS)]));
                    end
                    decisions_out[lane]++;
                end

                // projection sum into normalization
                if (run && g_lane[lane].u_lane.norm_valid) begin
                    iteration = norms_in[lane] / PAIRS;
                    pair = norms_in[lane] % PAIRS;
                    checks++;
                    if (int'(g_lane[lane].u_lane.norm_pair) != pair) begin
                        miss(lane, "normalized pair", 80'(g_lane[lane].u_lane.norm_pair), 80'(pair));
                    end
                    if ({g_lane[lane].u_lane.proj_sum_im, g_lane[lane].u_lane.proj_sum_re}
                            !== acc_mem[model_index(job, iteration, pair, PAIRS)]) begin
                        miss(lane, $sformatf("acc of pair %0d in iteration %0d", pair, iteration + 1),
                             {g_lane[lane].u_lane.proj_sum_im, g_lane[lane].u_lane.proj_sum_re},
                             acc_mem[model_index(job, iteration, pair, PAIRS)]);
                    end
                    norms_in[lane]++;
                end

                // amplitude written back
                if (run && g_lane[lane].u_lane.dtag_imag.valid && g_lane[lane].u_lane.dtag_imag.norm) begin
                    iteration = norms_out[lane] / PAIRS;
                    pair = int'(g_lane[lane].u_lane.dtag_imag.pair);
                    checks++;
                    if ({g_lane[lane].u_lane.new_amp_im, g_lane[lane].u_lane.new_amp_re}
                            !== amplitude_mem[model_index(job, iteration, pair, PAIRS)]) begin
                        miss(lane, $sformatf("a of pair %0d in iteration %0d", pair, iteration + 1),
                             80'({g_lane[lane].u_lane.new_amp_im, g_lane[lane].u_lane.new_amp_re}),
                             80'(amplitude_mem[model_index(job, iteration, pair, PAIRS)]));
                    end
                    norms_out[lane]++;
                end

                // output word
                if (out_valid[lane]) begin
                    k = outputs[lane];
                    checks++;
                    if (k >= BINS) begin
                        miss(lane, "extra output word", 80'(out_word[lane]), 80'(0));
                    end else if (out_word[lane] !== out_mem[job * BINS + k]) begin
                        miss(lane, $sformatf("output word of bin %0d", k), 80'(out_word[lane]),
                             80'(out_mem[job * BINS + k]));
                    end
                    outputs[lane]++;
                end

                // loop fill, in enabled cycles
                if (run) begin
                    if (fill_open[lane]) begin
                        fill_counter[lane]++;
                    end
                    if (fill_open[lane] && g_lane[lane].u_lane.dtag_imag.valid
                            && !g_lane[lane].u_lane.dtag_imag.norm) begin
                        fill_open[lane] = 1'b0;
                        fills[lane]++;
                        if (fill_counter[lane] > worst_fill) begin
                            worst_fill = fill_counter[lane];
                        end
                        if (fill_counter[lane] > FILL_LIMIT) begin
                            miss(lane, "loop fill in enabled cycles", 80'(fill_counter[lane]), 80'(FILL_LIMIT));
                        end
                    end
                    if (g_lane[lane].u_lane.tag_prod.valid && g_lane[lane].u_lane.tag_prod.proj
                            && g_lane[lane].u_lane.tag_prod.last && g_lane[lane].u_lane.tag_prod.pair == 3'd5) begin
                        fill_open[lane] = 1'b1;
                        fill_counter[lane] = 0;
                    end
                end
            end
        end
    end

    task automatic check_stream_counts(int lane);
        if (products[lane] != PRODUCTS_PER_STREAM) begin
            miss(lane, "products", 80'(products[lane]), 80'(PRODUCTS_PER_STREAM));
        end
        if (decisions_out[lane] != ITERATIONS * BINS || decisions_in[lane] != PASSES * BINS) begin
            miss(lane, "decisions", 80'(decisions_in[lane]), 80'(PASSES * BINS));
        end
        if (norms_out[lane] != ITERATIONS * PAIRS) begin
            miss(lane, "amplitude updates", 80'(norms_out[lane]), 80'(ITERATIONS * PAIRS));
        end
        if (outputs[lane] != BINS) begin
            miss(lane, "output words", 80'(outputs[lane]), 80'(BINS));
        end
        if (fills[lane] != ITERATIONS) begin
            miss(lane, "loop fills", 80'(fills[lane]), 80'(ITERATIONS));
        end
    endtask

    // STREAM SEQUENCE
    task automatic wait_cycles(int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic load_pairs();
        for (int index = 0; index < PAIRS; index++) begin
            pair_index <= 3'(index);
            for (int lane = 0; lane < NUM_LANES; lane++) begin
                logic [31:0] word;
                word = lane_job[lane] >= 0 && index < job_mem[lane_job[lane] * JOB_WORDS]
                    ? job_mem[lane_job[lane] * JOB_WORDS + 1 + index] : '0;
                pair_load[lane] <= lane_job[lane] >= 0;
                pair_data[lane] <= {word[11:9], word[6:0]};
            end
            @(posedge clk);
        end
        for (int lane = 0; lane < NUM_LANES; lane++) begin
            pair_load[lane] <= 1'b0;
        end
    endtask

    function automatic bit round_drained();
        for (int lane = 0; lane < NUM_LANES; lane++) begin
            if (lane_job[lane] >= 0 && outputs[lane] < BINS) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    int jobs;

    initial begin
        int cycle_count;
        if (!$value$plusargs("case=%s", case_dir)) begin
            $fatal(1, "no +case=FOLDER given");
        end
        void'($value$plusargs("stall=%d", stall_percent));
        void'($value$plusargs("early=%d", early_start));
        if ($value$plusargs("corrupt_job=%d", corrupt_job)) begin
            corrupt = 1'b1;
        end
        $readmemh(case_file("settings.hex"), settings_mem);
        $readmemh(case_file("jobs.hex"), job_mem);
        $readmemh(case_file("decisions.hex"), decision_mem);
        $readmemh(case_file("z.hex"), z_mem);
        $readmemh(case_file("residual.hex"), residual_mem);
        $readmemh(case_file("acc.hex"), acc_mem);
        $readmemh(case_file("amplitudes.hex"), amplitude_mem);
        $readmemh(case_file("out.hex"), out_mem);
`ifdef PIM_REVISION_2
        // The vectors are revision 1's. Revision 2 reads 1 on a data bin where they hold 0.
        for (int i = 0; i < STREAMS * BINS; i++) begin
            if ((i % BINS >= 1 && i % BINS <= 25 || i % BINS >= 39) && out_mem[i][31:24] == 8'd0) begin
                out_mem[i][31:24] = 8'd1;
            end
        end
`endif
        $readmemh(case_file("counts.hex"), count_mem);
        jobs = int'(count_mem[0]);
        if (jobs != STREAMS || $isunknown(out_mem[STREAMS * BINS - 1])) begin
            $fatal(1, "case %s is incomplete", case_dir);
        end

        norm_x = settings_mem[33][15:0];
        norm_y = settings_mem[34][15:0];
        norm_1 = settings_mem[35][15:0];
        proj_shift = settings_mem[36][4:0];
        rel_shift = settings_mem[36][12:8];
        build_schedule();

        pair_index = '0;
        for (int lane = 0; lane < NUM_LANES; lane++) begin
            active[lane] = 1'b0;
            pair_load[lane] = 1'b0;
            pair_data[lane] = '0;
            lane_job[lane] = -1;
        end
        wait_cycles(3);
        rst_n <= 1'b1;
        wait_cycles(2);

        for (int round = 0; round < ROUNDS; round++) begin
            for (int lane = 0; lane < NUM_LANES; lane++) begin
                int stream;
                stream = round * NUM_LANES + lane;
                lane_job[lane] = stream < STREAMS ? stream : -1;
                active[lane] <= stream < STREAMS;
                decisions_in[lane] = 0;
                decisions_out[lane] = 0;
                norms_in[lane] = 0;
                norms_out[lane] = 0;
                outputs[lane] = 0;
                products[lane] = 0;
                fills[lane] = 0;
                fill_open[lane] = 1'b0;
            end
            wait_cycles(2);
            load_pairs();

            cycle_count = 0;
            if (SEQUENCER) begin
                seq_start <= 1'b1;
                @(posedge clk);
                while (!(run && seq_busy)) begin
                    @(posedge clk);
                    cycle_count++;
                end
                seq_start <= 1'b0;
                while (seq_busy) begin
                    @(posedge clk);
                    cycle_count++;
                end
            end else begin
                stream_running <= 1'b1;
                @(posedge clk);
                while (enabled < schedule_length) begin
                    @(posedge clk);
                    cycle_count++;
                end
                stream_running <= 1'b0;
            end
            for (int wait_count = 0; wait_count < 400 && !round_drained(); wait_count++) begin
                @(posedge clk);
            end
            wait_cycles(2);
            $display("round %0d: %0d clock cycles", round, cycle_count);

            for (int lane = 0; lane < NUM_LANES; lane++) begin
                if (lane_job[lane] >= 0) begin
                    check_stream_counts(lane);
                end
                active[lane] <= 1'b0;
                lane_job[lane] = -1;
            end
            wait_cycles(3);
        end

        $display("LANE %s: %0d lanes, %s, %0d checks, %0d misses, worst fill %0d",
                 case_dir, NUM_LANES, SEQUENCER ? "lane_seq commands" : "testbench commands",
                 checks, errors, worst_fill);
        if (errors != 0) begin
            $error("LANE FAIL %s", case_dir);
        end else begin
            $display("LANE PASS %s", case_dir);
        end
        $finish;
    end

    initial begin
        #50ms;
        $fatal(1, "watchdog: lane bench did not finish");
    end

endmodule
