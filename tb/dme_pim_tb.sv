`timescale 1ns / 1ps

module dme_pim_tb;

    // SIZES
    localparam int STREAMS = 16;
    localparam int BINS = 64;
    localparam int SYMBOL_BINS = STREAMS * BINS;
    localparam int MAX_CFG = 256;
    localparam int MAX_SMP = 16384;
    localparam int MAX_EST = 8192;
    localparam int MAX_EXP = 32768;
    localparam int MAX_EVENTS = 16;
    localparam int MAX_SYMBOLS = 32;
    localparam int MAX_SETS = 16;
    localparam int MAX_ERRORS = 8;
    localparam int CFG_TIMEOUT = 200;      // cfg_clk cycles for one handshake phase
    localparam real CFG_PERIOD_NS = 40.0;
    localparam real RESET_MIN_NS = 160.0;  // four cfg_clk cycles

    // REGISTER MAP
    localparam logic [9:0] REG_ID = 10'h000;
    localparam logic [9:0] REG_CTRL = 10'h001;
    localparam logic [9:0] REG_STATUS = 10'h002;
    localparam logic [9:0] REG_THRESH = 10'h003;
    localparam logic [9:0] REG_BLANK = 10'h004;
    localparam logic [9:0] REG_CLIP = 10'h005;
    localparam logic [9:0] REG_SHIFTS = 10'h006;
    localparam logic [9:0] REG_NORM_X = 10'h008;
    localparam logic [9:0] REG_NORM_Y = 10'h009;
    localparam logic [9:0] REG_NORM_1 = 10'h00A;
    localparam logic [9:0] REG_SYMBOLS = 10'h00C;
    localparam logic [9:0] REG_GAIN = 10'h040;
    localparam int GAIN_COUNT = 33;
    localparam int REG_COUNT = 11 + GAIN_COUNT;
    localparam logic [31:0] ID_VALUE = 32'h504D_0104;

    localparam int KIND_RO = 0;
    localparam int KIND_RW = 1;
    localparam int KIND_W1C = 2;

    // PACING AND MODES
    localparam int PACE_FULL = 0;
    localparam int PACE_REAL = 1;
    localparam int PACE_RANDOM = 2;
    localparam int PACE_GAP = 3;

    localparam int READY_ON = 0;
    localparam int READY_RANDOM = 1;

    localparam int SCORE_OFF = 0;
    localparam int SCORE_LIST = 1;
    localparam int SCORE_SETS = 2;

    localparam int CFG_DONE = 0;
    localparam int CFG_ABORTED = 1;
    localparam int CFG_TIMED_OUT = 2;

    // CLOCKS
    real clk_period_ns = 9.259;
    logic clk = 1'b0;
    logic cfg_clk = 1'b0;
    int cycle = 0;
    int cfg_cycle = 0;

    initial begin
        if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
            clk_period_ns = 9.259;
        end
        forever begin
            #(clk_period_ns / 2.0) clk = ~clk;
        end
    end

    // The register clock starts 7.305 ns in, off the 10 ps grid of the core
    // clock's edges, so that the two clocks never share an edge.
    initial begin
        #7.305;
        forever begin
            #(CFG_PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;
        end
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    always @(posedge cfg_clk) begin
        cfg_cycle <= cfg_cycle + 1;
    end

    // DESIGN PORTS
    logic        rst_n = 1'b1;
    logic        cfg_rst_n = 1'b1;
    logic        smp_valid = 1'b0;
    logic        smp_ready;
    logic [31:0] smp_data = '0;
    logic [3:0]  smp_stream = '0;
    logic        smp_sos = 1'b0;
    logic        est_valid = 1'b0;
    logic        est_ready;
    logic [31:0] est_data = '0;
    logic [3:0]  est_stream = '0;
    logic [5:0]  est_bin = '0;
    logic        est_last = 1'b0;
    logic        bin_valid;
    logic        bin_ready = 1'b0;
    logic [23:0] bin_data;
    logic [7:0]  bin_rel;
    logic [3:0]  bin_stream;
    logic [5:0]  bin_index;
    logic        cfg_req = 1'b0;
    logic        cfg_we = 1'b0;
    logic [9:0]  cfg_addr = '0;
    logic [31:0] cfg_wdata = '0;
    logic        cfg_ack;
    logic [31:0] cfg_rdata;
    logic        scan_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic [7:0]  scan_in = '0;
    logic [7:0]  scan_out;

    dme_pim dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .smp_valid  (smp_valid),
        .smp_ready  (smp_ready),
        .smp_data   (smp_data),
        .smp_stream (smp_stream),
        .smp_sos    (smp_sos),
        .est_valid  (est_valid),
        .est_ready  (est_ready),
        .est_data   (est_data),
        .est_stream (est_stream),
        .est_bin    (est_bin),
        .est_last   (est_last),
        .bin_valid  (bin_valid),
        .bin_ready  (bin_ready),
        .bin_data   (bin_data),
        .bin_rel    (bin_rel),
        .bin_stream (bin_stream),
        .bin_index  (bin_index),
        .cfg_clk    (cfg_clk),
        .cfg_rst_n  (cfg_rst_n),
        .cfg_req    (cfg_req),
        .cfg_we     (cfg_we),
        .cfg_addr   (cfg_addr),
        .cfg_wdata  (cfg_wdata),
        .cfg_ack    (cfg_ack),
        .cfg_rdata  (cfg_rdata),
        .scan_mode  (scan_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // RUN STATE
    string test_name = "workload";
    string case_name = "";
    int seed = 1;
    int errors = 0;
    int watchdog_cycles = 400000;

    // Every random draw of the bench comes from its own generators, so a run
    // repeats exactly in every simulator whatever $urandom does.
    function automatic logic [31:0] next_random(inout logic [31:0] state);
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        return state;
    endfunction

    logic [31:0] main_random = 32'h1234_5678;
    logic [31:0] smp_random = 32'h2345_6789;
    logic [31:0] est_random = 32'h3456_789A;
    logic [31:0] ready_random = 32'h4567_89AB;
    logic [31:0] cfg_random = 32'h5678_9ABC;

    function automatic int random_below(inout logic [31:0] state, input int limit);
        logic [31:0] value;
        value = next_random(state);
        return int'(value % limit);
    endfunction

    // A run may end only after the current time step, so once the
    // verdict is out nothing else may print.
    bit bench_over = 1'b0;

    task automatic error(input string message);
        if (bench_over) begin
            return;
        end
        errors = errors + 1;
        $display("ERROR at %.3f ns, cycle %0d: %s", $realtime, cycle, message);
        if (errors >= MAX_ERRORS) begin
            finish_fail("too many errors");
        end
    endtask

    task automatic finish_fail(input string reason);
        if (bench_over) begin
            return;
        end
        bench_over = 1'b1;
        $display("test=%s failed: %s (%0d errors, cycle %0d)", test_name, reason, errors, cycle);
        $display("BENCH FAIL");
        $finish;
    endtask

    task automatic finish_pass();
        if (errors > 0) begin
            finish_fail("errors above");
        end
        if (bench_over) begin
            return;
        end
        bench_over = 1'b1;
        $display("test=%s finished at cycle %0d", test_name, cycle);
        $display("BENCH PASS");
        $finish;
    endtask

    // CASE FILES
    logic [43:0] cfg_mem [MAX_CFG];
    logic [39:0] smp_mem [MAX_SMP];
    logic [43:0] est_mem [MAX_EST];
    logic [43:0] exp_mem [MAX_EXP];
    logic [31:0] count_mem [4];
    logic [31:0] end_mem [2];
    logic [63:0] event_mem [MAX_EVENTS + 1];
    int cfg_count = 0;
    int smp_count = 0;
    int est_count = 0;
    int exp_count = 0;
    int event_count = 0;
    logic [31:0] end_status = '0;
    int end_symbols = 0;
    int set_count = 0;
    int set_end [MAX_SETS];

    task automatic read_file(input string path, output bit found);
        int handle;
        handle = $fopen(path, "r");
        found = handle != 0;
        if (found) begin
            $fclose(handle);
        end
    endtask

    task automatic load_case(input string name);
        string folder;
        bit found;
        folder = {"tests/cases/", name, "/"};
        read_file({folder, "counts.hex"}, found);
        if (!found) begin
            finish_fail({"missing case ", folder, "counts.hex"});
        end
        for (int i = 0; i < 4; i++) begin
            count_mem[i] = '0;
        end
        $readmemh({folder, "counts.hex"}, count_mem);
        cfg_count = int'(count_mem[0]);
        smp_count = int'(count_mem[1]);
        est_count = int'(count_mem[2]);
        exp_count = int'(count_mem[3]);
        if (cfg_count > MAX_CFG || smp_count > MAX_SMP || est_count > MAX_EST || exp_count > MAX_EXP) begin
            finish_fail({"case ", name, " is larger than the bench's memories"});
        end
        if (cfg_count > 0) begin
            $readmemh({folder, "cfg.hex"}, cfg_mem, 0, cfg_count - 1);
        end
        if (smp_count > 0) begin
            $readmemh({folder, "smp.hex"}, smp_mem, 0, smp_count - 1);
        end
        if (est_count > 0) begin
            $readmemh({folder, "est.hex"}, est_mem, 0, est_count - 1);
        end
        if (exp_count > 0) begin
            $readmemh({folder, "exp.hex"}, exp_mem, 0, exp_count - 1);
        end

        read_file({folder, "end.hex"}, found);
        if (!found) begin
            finish_fail({"missing case ", folder, "end.hex"});
        end
        $readmemh({folder, "end.hex"}, end_mem);
        end_status = end_mem[0];
        end_symbols = int'(end_mem[1]);

        event_count = 0;
        read_file({folder, "events.hex"}, found);
        if (found) begin
            $readmemh({folder, "events.hex"}, event_mem);
            event_count = int'(event_mem[0]);
            if (event_count > MAX_EVENTS) begin
                finish_fail({"case ", name, " has too many events"});
            end
        end

        // Sets of estimates end at each est_last.
        set_count = 0;
        for (int i = 0; i < est_count; i++) begin
            if (est_mem[i][42] && set_count < MAX_SETS) begin
                set_end[set_count] = i + 1;
                set_count = set_count + 1;
            end
        end
        case_name = name;
        $display("case %s: %0d register writes, %0d samples, %0d estimates in %0d sets, %0d bins, %0d events",
                 name, cfg_count, smp_count, est_count, set_count, exp_count, event_count);
    endtask

    // JUDGING
    // Outputs are judged only once each reset has acted, because gate-level
    // and four-state runs start from unknown or random flops.
    bit judge_core = 1'b0;
    bit judge_cfg = 1'b0;
    realtime core_reset_at = 0;
    realtime cfg_reset_at = 0;

    always @(negedge rst_n) begin
        core_reset_at = $realtime;
    end

    always @(negedge cfg_rst_n) begin
        cfg_reset_at = $realtime;
    end

    // SAMPLE DRIVER
    int smp_pace = PACE_FULL;
    bit smp_run = 1'b0;
    int smp_next = 0;
    int smp_stop = 0;
    int smp_start = 0;
    int smp_wait = 0;
    int smp_gap = 0;

    function automatic bit smp_due(input int index);
        case (smp_pace)
            PACE_REAL: return (cycle - smp_start) >= (index * 54) / 5;
            PACE_RANDOM, PACE_GAP: return smp_wait == 0;
            default: return 1'b1;
        endcase
    endfunction

    always @(posedge clk) begin
        int index;
        index = smp_next;
        if (smp_valid && smp_ready) begin
            index = index + 1;
            if (smp_pace == PACE_RANDOM) begin
                smp_wait <= random_below(smp_random, 4) == 0 ? random_below(smp_random, 12) : 0;
            end else if (smp_pace == PACE_GAP) begin
                smp_wait <= smp_gap;
            end
        end else if (smp_wait > 0) begin
            smp_wait <= smp_wait - 1;
        end
        smp_next <= index;

        if (!smp_run) begin
            smp_valid <= 1'b0;
        end else if (smp_valid && !smp_ready) begin
            smp_valid <= 1'b1;
        end else if (index < smp_count && index < smp_stop && smp_due(index)
                     && !(smp_valid && smp_ready && smp_pace != PACE_FULL && smp_pace != PACE_REAL)) begin
            smp_valid <= 1'b1;
            smp_sos <= smp_mem[index][36];
            smp_stream <= smp_mem[index][35:32];
            smp_data <= smp_mem[index][31:0];
        end else begin
            smp_valid <= 1'b0;
            smp_sos <= next_random(smp_random) < 32'h1000_0000;
            smp_stream <= 4'(next_random(smp_random));
            smp_data <= next_random(smp_random);
        end
    end

    // ESTIMATE DRIVER
    bit est_run = 1'b0;
    int est_next = 0;
    int est_stop = 0;
    int est_gap = 0;
    int est_wait = 0;
    int last_taken = 0;          // est_last words accepted
    int last_cycle [MAX_SETS];   // cycle of each accepted est_last
    bit est_after_last = 1'b0;

    always @(posedge clk) begin
        int index;
        index = est_next;
        est_after_last <= 1'b0;
        if (est_valid && est_ready) begin
            index = index + 1;
            est_wait <= est_gap;
            if (est_last) begin
                if (last_taken < MAX_SETS) begin
                    last_cycle[last_taken] = cycle;
                end
                last_taken <= last_taken + 1;
                est_after_last <= 1'b1;
            end
        end else if (est_wait > 0) begin
            est_wait <= est_wait - 1;
        end
        est_next <= index;

        if (!est_run) begin
            est_valid <= 1'b0;
        end else if (est_valid && !est_ready) begin
            est_valid <= 1'b1;
        end else if (index < est_count && index < est_stop && est_wait == 0
                     && !(est_valid && est_ready && est_gap > 0)) begin
            est_valid <= 1'b1;
            est_last <= est_mem[index][42];
            est_stream <= est_mem[index][41:38];
            est_bin <= est_mem[index][37:32];
            est_data <= est_mem[index][31:0];
        end else begin
            est_valid <= 1'b0;
            est_last <= next_random(est_random) < 32'h1000_0000;
            est_stream <= 4'(next_random(est_random));
            est_bin <= 6'(next_random(est_random));
            est_data <= next_random(est_random);
        end
    end

    // BIN READY
    int ready_mode = READY_ON;
    int ready_low_until = 0;
    bit ready_burst = 1'b1;

    always @(posedge clk) begin
        if (cycle < ready_low_until) begin
            bin_ready <= 1'b0;
        end else if (ready_mode == READY_RANDOM) begin
            // Bursts of either level, a few cycles to a few tens of cycles long.
            if (random_below(ready_random, 8) == 0) begin
                ready_burst <= ~ready_burst;
            end
            bin_ready <= ready_burst ? random_below(ready_random, 8) != 0 : random_below(ready_random, 8) == 0;
        end else begin
            bin_ready <= 1'b1;
        end
    end

    // BIN SCOREBOARD
    int score_mode = SCORE_OFF;
    int bins_taken = 0;
    int exp_next = 0;
    int symbol_first [MAX_SYMBOLS];
    int symbol_last [MAX_SYMBOLS];
    realtime symbol_last_ns [MAX_SYMBOLS];
    int set_used [MAX_SYMBOLS];
    bit set_alive [MAX_SETS];
    int set_base = 0;
    int set_low = 0;
    int set_high = 0;

    function automatic string bin_text(input logic [43:0] word);
        return $sformatf("stream %0d bin %0d data %06h rel %02h",
                         word[41:38], word[37:32], word[23:0], word[31:24]);
    endfunction

    function automatic int sets_for(input int symbol);
        return symbol < set_count - 1 ? symbol + 1 : set_count;
    endfunction

    // Candidate sets of a symbol: never before the previous symbol's set nor
    // more than one past it, never one whose est_last came after the symbol's
    // first bin, and at least every set armed well before the previous
    // symbol's last bin. The 300 cycles cover the output queue draining.
    task automatic open_symbol_sets(input int symbol);
        int previous;
        set_low = 0;
        set_high = sets_for(symbol) - 1;
        if (symbol > 0) begin
            previous = set_used[symbol - 1];
            set_low = previous;
            if (previous + 1 < set_high) begin
                set_high = previous + 1;
            end
            for (int j = 0; j < set_count && j < last_taken; j++) begin
                if (last_cycle[j] < symbol_last[symbol - 1] - 300 && j > set_low) begin
                    set_low = j;
                end
            end
        end
        if (set_high > last_taken - 1) begin
            set_high = last_taken - 1;
        end
        for (int j = 0; j < MAX_SETS; j++) begin
            set_alive[j] = j >= set_low && j <= set_high;
        end
        if (set_low > set_high) begin
            error($sformatf("symbol %0d: no estimate set can apply (from set %0d to %0d)", symbol, set_low, set_high));
        end
    endtask

    task automatic take_bin();
        logic [43:0] got;
        logic [43:0] expected;
        int symbol;
        int position;
        int alive;
        got = {2'b00, bin_stream, bin_index, bin_rel, bin_data};
        symbol = bins_taken / SYMBOL_BINS;
        position = bins_taken % SYMBOL_BINS;
        if (symbol < MAX_SYMBOLS) begin
            if (position == 0) begin
                symbol_first[symbol] = cycle;
            end
            if (position == SYMBOL_BINS - 1) begin
                symbol_last[symbol] = cycle;
                symbol_last_ns[symbol] = $realtime;
            end
        end

        if (score_mode == SCORE_LIST) begin
            if (exp_next >= exp_count) begin
                error($sformatf("bin %0d beyond the %0d expected: got %s", bins_taken, exp_count, bin_text(got)));
            end else begin
                expected = exp_mem[exp_next];
                if (got !== {2'b00, expected[41:0]}) begin
                    error($sformatf("MISMATCH test=%s symbol %0d output %0d: expected %s, got %s",
                                    test_name, symbol, position, bin_text(expected), bin_text(got)));
                end
            end
            exp_next = exp_next + 1;
        end else if (score_mode == SCORE_SETS) begin
            if (symbol >= MAX_SYMBOLS || set_base + sets_for(symbol) * SYMBOL_BINS > exp_count) begin
                error($sformatf("bin %0d beyond the expected symbols: got %s", bins_taken, bin_text(got)));
            end else begin
                if (position == 0) begin
                    open_symbol_sets(symbol);
                end
                alive = 0;
                for (int j = 0; j < set_count && j < MAX_SETS; j++) begin
                    if (set_alive[j]) begin
                        expected = exp_mem[set_base + j * SYMBOL_BINS + position];
                        if (got !== {2'b00, expected[41:0]}) begin
                            set_alive[j] = 1'b0;
                            if (j == set_high || !set_alive[set_high]) begin
                                $display("symbol %0d output %0d: estimate set %0d expected %s, got %s",
                                         symbol, position, j, bin_text(expected), bin_text(got));
                            end
                        end else begin
                            alive = alive + 1;
                        end
                    end
                end
                if (alive == 0) begin
                    error($sformatf("MISMATCH test=%s symbol %0d output %0d: no whole estimate set from %0d to %0d gives %s",
                                    test_name, symbol, position, set_low, set_high, bin_text(got)));
                    for (int j = 0; j < MAX_SETS; j++) begin
                        set_alive[j] = j >= set_low && j <= set_high;
                    end
                end
                if (position == SYMBOL_BINS - 1) begin
                    set_used[symbol] = set_low;
                    for (int j = set_high; j >= set_low; j--) begin
                        if (set_alive[j]) begin
                            set_used[symbol] = j;
                        end
                    end
                    $display("symbol %0d used estimate set %0d (candidates %0d to %0d)",
                             symbol, set_used[symbol], set_low, set_high);
                    set_base = set_base + sets_for(symbol) * SYMBOL_BINS;
                end
            end
        end
        bins_taken = bins_taken + 1;
    endtask

    always @(posedge clk) begin
        if (judge_core && rst_n && bin_valid === 1'b1 && bin_ready === 1'b1) begin
            take_bin();
        end
    end

    task automatic score_start(input int mode);
        score_mode = mode;
        bins_taken = 0;
        exp_next = 0;
        set_base = 0;
        for (int i = 0; i < MAX_SYMBOLS; i++) begin
            symbol_first[i] = 0;
            symbol_last[i] = 0;
            symbol_last_ns[i] = 0;
            set_used[i] = 0;
        end
    endtask

    // WATCHDOG
    always @(posedge clk) begin
        if (cycle >= watchdog_cycles) begin
            $display("ERROR watchdog: test=%s still running at cycle %0d (bins %0d of %0d)",
                     test_name, cycle, bins_taken, exp_count);
            finish_fail("watchdog");
        end
    end

    // PORT RULES
    logic        bin_held = 1'b0;
    logic [41:0] bin_held_word = '0;
    logic        cfg_req_seen = 1'b0;
    logic        cfg_ack_seen = 1'b0;
    logic        cfg_read_open = 1'b0;
    logic [31:0] cfg_rdata_seen = '0;

    // Checks run on the falling edge, away from the drivers and the design's
    // own edge, and only when the reset level has been steady since before it.
    always @(negedge clk) begin
        if (judge_core) begin
            if (!rst_n && $realtime > core_reset_at) begin
                if (smp_ready !== 1'b0 || est_ready !== 1'b0 || bin_valid !== 1'b0) begin
                    error($sformatf("core reset: smp_ready %b est_ready %b bin_valid %b, all must be 0",
                                    smp_ready, est_ready, bin_valid));
                end
            end
            if ($isunknown({smp_ready, est_ready, bin_valid})) begin
                error($sformatf("unknown control output: smp_ready %b est_ready %b bin_valid %b",
                                smp_ready, est_ready, bin_valid));
            end
            if (bin_valid === 1'b1 && $isunknown({bin_data, bin_rel, bin_stream, bin_index})) begin
                error("unknown bin port data with bin_valid");
            end
        end
    end

    // A bin that waits for bin_ready must stay on the port unchanged.
    always @(posedge clk) begin
        if (judge_core && rst_n) begin
            if (bin_held && (bin_valid !== 1'b1 || {bin_stream, bin_index, bin_rel, bin_data} !== bin_held_word)) begin
                error($sformatf("bin port changed while waiting for bin_ready: held stream %0d bin %0d data %06h rel %02h, now valid %b stream %0d bin %0d data %06h rel %02h",
                                bin_held_word[41:38], bin_held_word[37:32], bin_held_word[23:0], bin_held_word[31:24],
                                bin_valid, bin_stream, bin_index, bin_data, bin_rel));
            end
            bin_held <= bin_valid === 1'b1 && bin_ready !== 1'b1;
            bin_held_word <= {bin_stream, bin_index, bin_rel, bin_data};
        end else begin
            bin_held <= 1'b0;
        end
    end

    // Four-phase rules: the acknowledge rises only on a held request and
    // falls only after the request has fallen, read data holds while it is
    // high, and nothing moves while the register port is in reset.
    always @(posedge cfg_clk) begin
        if (judge_cfg && cfg_rst_n && $realtime > cfg_reset_at + CFG_PERIOD_NS) begin
            if ($isunknown(cfg_ack)) begin
                error("cfg_ack unknown");
            end
            if (cfg_ack === 1'b1 && !cfg_ack_seen && !cfg_req_seen) begin
                error("cfg_ack rose without a request");
            end
            if (cfg_ack === 1'b0 && cfg_ack_seen && cfg_req_seen) begin
                error("cfg_ack fell while the request was still held");
            end
            if (cfg_ack === 1'b1 && cfg_ack_seen && cfg_read_open && cfg_rdata !== cfg_rdata_seen) begin
                error($sformatf("cfg_rdata changed from %08h to %08h during the acknowledge", cfg_rdata_seen, cfg_rdata));
            end
        end
        cfg_req_seen <= cfg_req;
        cfg_ack_seen <= cfg_ack === 1'b1;
        cfg_rdata_seen <= cfg_rdata;
    end

    always @(negedge cfg_clk) begin
        if (judge_cfg && !cfg_rst_n && $realtime > cfg_reset_at && cfg_ack !== 1'b0) begin
            error($sformatf("register port reset: cfg_ack %b, must be 0", cfg_ack));
        end
    end

    // REGISTER PORT
    // The master sits in the cfg_clk domain, so its own reset drops the request.
    always @(negedge cfg_rst_n) begin
        cfg_req <= 1'b0;
    end

    int cfg_transfers = 0;
    realtime cfg_ack_rise_ns = 0;

    // The master drives on the falling edge of cfg_clk and samples there too,
    // half a cycle away from the design's own edge.
    task automatic cfg_transfer(input bit write, input logic [9:0] addr, input logic [31:0] wdata,
                                output logic [31:0] rdata, output int status);
        int waited;
        status = CFG_DONE;
        rdata = '0;
        @(negedge cfg_clk);
        while (!cfg_rst_n || cfg_ack !== 1'b0) begin
            @(negedge cfg_clk);
        end
        cfg_we = write;
        cfg_addr = addr;
        cfg_wdata = wdata;
        cfg_req = 1'b1;
        cfg_read_open = !write;

        waited = 0;
        do begin
            @(negedge cfg_clk);
            waited = waited + 1;
            if (!cfg_rst_n) begin
                status = CFG_ABORTED;
            end else if (waited > CFG_TIMEOUT) begin
                status = CFG_TIMED_OUT;
            end
        end while (status == CFG_DONE && cfg_ack !== 1'b1);
        if (status != CFG_DONE) begin
            cfg_req = 1'b0;
            cfg_read_open = 1'b0;
            if (status == CFG_TIMED_OUT) begin
                error($sformatf("register port: no acknowledge within %0d cfg_clk cycles (addr %03h)", CFG_TIMEOUT, addr));
            end
            return;
        end
        rdata = cfg_rdata;
        cfg_ack_rise_ns = $realtime;
        cfg_req = 1'b0;
        if (!write && $isunknown(rdata)) begin
            error($sformatf("register port: unknown read data %08h at addr %03h", rdata, addr));
        end

        waited = 0;
        do begin
            @(negedge cfg_clk);
            waited = waited + 1;
            if (!cfg_rst_n) begin
                status = CFG_ABORTED;
            end else if (waited > CFG_TIMEOUT) begin
                status = CFG_TIMED_OUT;
                error($sformatf("register port: acknowledge still high %0d cycles after the request fell", CFG_TIMEOUT));
            end
        end while (status == CFG_DONE && cfg_ack !== 1'b0);
        cfg_read_open = 1'b0;

        // Address and data are free once the handshake has closed.
        cfg_we = next_random(cfg_random) < 32'h8000_0000;
        cfg_addr = 10'(next_random(cfg_random));
        cfg_wdata = next_random(cfg_random);
        cfg_transfers = cfg_transfers + 1;
        if (status == CFG_ABORTED) begin
            return;
        end
        status = CFG_DONE;
    endtask

    task automatic cfg_write(input logic [9:0] addr, input logic [31:0] data);
        logic [31:0] unused;
        int status;
        cfg_transfer(1'b1, addr, data, unused, status);
        if (status != CFG_DONE) begin
            error($sformatf("register write to %03h did not complete", addr));
        end
    endtask

    task automatic cfg_read(input logic [9:0] addr, output logic [31:0] data);
        int status;
        cfg_transfer(1'b0, addr, '0, data, status);
        if (status != CFG_DONE) begin
            error($sformatf("register read of %03h did not complete", addr));
        end
    endtask

    task automatic cfg_expect(input logic [9:0] addr, input logic [31:0] expected, input string what);
        logic [31:0] data;
        cfg_read(addr, data);
        if (data !== expected) begin
            error($sformatf("register %03h (%s): expected %08h, got %08h", addr, what, expected, data));
        end
    endtask

    task automatic apply_config();
        for (int i = 0; i < cfg_count; i++) begin
            cfg_write(cfg_mem[i][41:32], cfg_mem[i][31:0]);
        end
    endtask

    // REGISTER TABLE
    logic [9:0]  reg_addr [REG_COUNT];
    logic [31:0] reg_reset [REG_COUNT];
    logic [31:0] reg_mask [REG_COUNT];
    int          reg_kind [REG_COUNT];
    logic [31:0] reg_shadow [REG_COUNT];   // value the bench expects now
    logic [31:0] reg_other [REG_COUNT];    // second allowed value after a cut write
    string       reg_name [REG_COUNT];

    task automatic reg_entry(input int i, input logic [9:0] addr, input string name, input int kind,
                             input logic [31:0] reset, input logic [31:0] mask);
        reg_addr[i] = addr;
        reg_name[i] = name;
        reg_kind[i] = kind;
        reg_reset[i] = reset;
        reg_mask[i] = mask;
        reg_shadow[i] = reset;
        reg_other[i] = reset;
    endtask

    initial begin
        reg_entry(0, REG_ID, "ID", KIND_RO, ID_VALUE, '0);
        reg_entry(1, REG_CTRL, "CTRL", KIND_RW, 32'h1, 32'h1);
        reg_entry(2, REG_STATUS, "STATUS", KIND_W1C, 32'h0, 32'h3);
        reg_entry(3, REG_THRESH, "THRESH", KIND_RW, 32'h4000, 32'h7_FFFF);
        reg_entry(4, REG_BLANK, "BLANK", KIND_RW, 32'h4, 32'hF);
        reg_entry(5, REG_CLIP, "CLIP", KIND_RW, 32'h7FFF, 32'h7FFF);
        reg_entry(6, REG_SHIFTS, "SHIFTS", KIND_RW, 32'h0C0F, 32'h1F1F);
        reg_entry(7, REG_NORM_X, "NORM_X", KIND_RW, 32'h1000, 32'hFFFF);
        reg_entry(8, REG_NORM_Y, "NORM_Y", KIND_RW, 32'h1000, 32'hFFFF);
        reg_entry(9, REG_NORM_1, "NORM_1", KIND_RW, 32'h2000, 32'hFFFF);
        reg_entry(10, REG_SYMBOLS, "SYMBOLS", KIND_RO, 32'h0, '0);
        for (int k = 0; k < GAIN_COUNT; k++) begin
            reg_entry(11 + k, REG_GAIN + 10'(k), $sformatf("GAIN[%0d]", k), KIND_RW, 32'h0, 32'hFFFF);
        end
    end

    function automatic int reg_index(input logic [9:0] addr);
        for (int i = 0; i < REG_COUNT; i++) begin
            if (reg_addr[i] == addr) begin
                return i;
            end
        end
        return -1;
    endfunction

    task automatic shadow_reset();
        for (int i = 0; i < REG_COUNT; i++) begin
            reg_shadow[i] = reg_reset[i];
            reg_other[i] = reg_reset[i];
        end
    endtask

    task automatic shadow_write(input logic [9:0] addr, input logic [31:0] data);
        int i;
        i = reg_index(addr);
        if (i >= 0 && reg_kind[i] == KIND_RW) begin
            reg_shadow[i] = data & reg_mask[i];
            reg_other[i] = reg_shadow[i];
        end
    endtask

    // Reads every register and compares with the shadow; STATUS and SYMBOLS
    // are left out when traffic has run since their last known value.
    task automatic check_registers(input string when, input bit with_counters);
        logic [31:0] data;
        for (int i = 0; i < REG_COUNT; i++) begin
            if (with_counters || (reg_addr[i] != REG_STATUS && reg_addr[i] != REG_SYMBOLS)) begin
                cfg_read(reg_addr[i], data);
                if (data !== reg_shadow[i] && data !== reg_other[i]) begin
                    error($sformatf("%s: register %s at %03h expected %08h, got %08h",
                                    when, reg_name[i], reg_addr[i], reg_shadow[i], data));
                end else begin
                    reg_shadow[i] = data;
                    reg_other[i] = data;
                end
            end
        end
    endtask

    // RESETS
    task automatic first_reset();
        #5;
        rst_n = 1'b0;
        cfg_rst_n = 1'b0;
        repeat (3) @(negedge cfg_clk);
        judge_core = 1'b1;
        judge_cfg = 1'b1;
        repeat (3) @(negedge cfg_clk);
        rst_n = 1'b1;
        cfg_rst_n = 1'b1;
        shadow_reset();
        repeat (4) @(negedge cfg_clk);
        @(negedge clk);
    endtask

    task automatic pulse_reset(input bit core, input bit port, input real length_ns);
        if (core) begin
            rst_n = 1'b0;
        end
        if (port) begin
            cfg_rst_n = 1'b0;
        end
        #(length_ns);
        if (core) begin
            rst_n = 1'b1;
            shadow_reset();
        end
        if (port) begin
            cfg_rst_n = 1'b1;
        end
    endtask

    // TRAFFIC
    task automatic traffic_start(input int pace);
        smp_pace = pace;
        smp_next = 0;
        smp_wait = 0;
        smp_stop = smp_count;
        smp_start = cycle;
        est_next = 0;
        est_wait = 0;
        est_gap = 0;
        est_stop = est_count;
        last_taken = 0;
        smp_run = 1'b1;
        est_run = 1'b1;
    endtask

    task automatic traffic_stop();
        smp_run = 1'b0;
        est_run = 1'b0;
        wait_cycles(2);
    endtask

    // The main sequence moves on falling edges, so the drivers never race it.
    task automatic wait_cycles(input int count);
        repeat (count) @(negedge clk);
    endtask

    task automatic wait_bins(input int count);
        while (bins_taken < count) begin
            @(negedge clk);
        end
    endtask

    // Register writes of the case's event list happen between two samples,
    // with the sample port idle, so their symbol is fixed.
    task automatic run_events();
        for (int e = 1; e <= event_count; e++) begin
            int at;
            at = int'(event_mem[e][63:42]);
            smp_stop = at;
            while (smp_next < at) begin
                @(negedge clk);
            end
            wait_cycles(4);
            cfg_write(event_mem[e][41:32], event_mem[e][31:0]);
            $display("cycle %0d: register %03h set to %08h before sample %0d",
                     cycle, event_mem[e][41:32], event_mem[e][31:0], at);
            smp_stop = smp_count;
        end
    endtask

    task automatic check_end_registers();
        logic [31:0] data;
        cfg_read(REG_STATUS, data);
        if (data !== end_status) begin
            error($sformatf("STATUS at the end: expected %08h, got %08h", end_status, data));
        end
        cfg_read(REG_SYMBOLS, data);
        if (data !== 32'(end_symbols)) begin
            error($sformatf("SYMBOLS at the end: expected %0d, got %0d", end_symbols, data));
        end
    endtask

    // Waits for every expected bin, then for a quiet spell with none extra.
    task automatic finish_case(input int timeout);
        int started;
        started = cycle;
        while (bins_taken < exp_count && cycle - started < timeout) begin
            @(negedge clk);
        end
        if (bins_taken < exp_count) begin
            error($sformatf("only %0d of %0d bins within %0d cycles", bins_taken, exp_count, timeout));
        end
        wait_cycles(2000);
        if (bins_taken != exp_count) begin
            error($sformatf("%0d bins, expected %0d", bins_taken, exp_count));
        end
    endtask

    task automatic run_case(input string name, input int pace, input int ready);
        load_case(name);
        first_reset();
        apply_config();
        ready_mode = ready;
        score_start(SCORE_LIST);
        traffic_start(pace);
        if (event_count > 0) begin
            run_events();
        end
        finish_case(watchdog_cycles);
        check_end_registers();
    endtask

    // RUN: WORKLOAD
    task automatic run_workload();
        int symbols;
        int total;
        int figure;
        run_case("workload", PACE_FULL, READY_ON);
        symbols = exp_count / SYMBOL_BINS;
        if (symbols < 4) begin
            error("workload case too short to measure steady-state symbols");
        end else begin
            for (int v = 1; v < symbols; v++) begin
                $display("symbol %0d: last bin at cycle %0d, %0d cycles after symbol %0d",
                         v, symbol_last[v], symbol_last[v] - symbol_last[v - 1], v - 1);
            end
            // Symbol 0 carries the pipeline fill, so the mean starts at symbol 1.
            total = symbol_last[symbols - 1] - symbol_last[1];
            figure = (total + (symbols - 2) / 2) / (symbols - 2);
            $display("FIGURE symbol_cycles %0d", figure);
            $display("FIGURE steady_from_ns %0d", int'(symbol_last_ns[1]));
            $display("FIGURE steady_to_ns %0d", int'(symbol_last_ns[symbols - 1]));
        end
    endtask

    // RUN: REGISTERS
    task automatic run_registers();
        logic [31:0] data;
        logic [31:0] pattern;
        logic [9:0] unused_addr [24];
        first_reset();

        // reset values
        check_registers("after reset", 1'b1);

        // read-back of every writable bit
        for (int p = 0; p < 4; p++) begin
            for (int i = 0; i < REG_COUNT; i++) begin
                if (reg_kind[i] == KIND_RW) begin
                    case (p)
                        0: pattern = 32'hFFFF_FFFF;
                        1: pattern = 32'h0;
                        2: pattern = 32'hA5A5_A5A5 ^ (32'(i) * 32'h0101_0101);
                        default: pattern = next_random(main_random);
                    endcase
                    cfg_write(reg_addr[i], pattern);
                    shadow_write(reg_addr[i], pattern);
                    cfg_expect(reg_addr[i], reg_shadow[i], reg_name[i]);
                end
            end
        end

        // every register distinct, then read together
        for (int i = 0; i < REG_COUNT; i++) begin
            if (reg_kind[i] == KIND_RW) begin
                pattern = next_random(main_random);
                cfg_write(reg_addr[i], pattern);
                shadow_write(reg_addr[i], pattern);
            end
        end
        check_registers("after distinct writes", 1'b1);

        // read-only registers ignore writes
        cfg_write(REG_ID, 32'h0);
        cfg_write(REG_SYMBOLS, 32'hFFFF_FFFF);
        check_registers("after writes to read-only registers", 1'b1);

        // unused addresses and high-bit aliases
        unused_addr = '{10'h007, 10'h00B, 10'h00D, 10'h00E, 10'h00F, 10'h010, 10'h020, 10'h03F,
                        10'h061, 10'h062, 10'h07F, 10'h080, 10'h081, 10'h083, 10'h0C0, 10'h101,
                        10'h106, 10'h160, 10'h201, 10'h209, 10'h250, 10'h3C0, 10'h3FF, 10'h000};
        unused_addr[23] = 10'h061 + 10'(random_below(main_random, 10'h39F));
        for (int u = 0; u < 24; u++) begin
            cfg_write(unused_addr[u], next_random(main_random));
            cfg_expect(unused_addr[u], 32'h0, "unused address");
        end
        check_registers("after writes to unused addresses", 1'b1);

        // STATUS: FRAME_ERR from a stream field out of order, then sos out of place
        smp_mem[0] = {3'b000, 1'b1, 4'd0, 32'h0001_0001};
        smp_mem[1] = {3'b000, 1'b0, 4'd5, 32'h0002_0002};
        smp_mem[2] = {3'b000, 1'b0, 4'd2, 32'h0003_0003};
        smp_mem[3] = {3'b000, 1'b1, 4'd3, 32'h0004_0004};
        smp_count = 2;
        est_count = 0;
        traffic_start(PACE_FULL);
        wait_cycles(40);
        cfg_expect(REG_STATUS, 32'h1, "FRAME_ERR after a wrong stream field");
        cfg_write(REG_STATUS, 32'h0);
        cfg_expect(REG_STATUS, 32'h1, "writing 0 leaves FRAME_ERR");
        cfg_write(REG_STATUS, 32'h2);
        cfg_expect(REG_STATUS, 32'h1, "clearing PAIR_OVF leaves FRAME_ERR");
        cfg_write(REG_STATUS, 32'hFFFF_FFFD);
        cfg_expect(REG_STATUS, 32'h0, "writing 1 clears FRAME_ERR");
        smp_count = 4;
        smp_stop = 4;
        wait_cycles(40);
        cfg_expect(REG_STATUS, 32'h1, "FRAME_ERR after sos out of place");
        cfg_write(REG_STATUS, 32'h1);
        cfg_expect(REG_STATUS, 32'h0, "FRAME_ERR cleared");
        traffic_stop();
        check_registers("at the end", 1'b0);
    endtask

    // MAIN
    initial begin
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if ($value$plusargs("seed=%d", seed)) begin
            main_random = main_random ^ 32'(seed * 32'h9E37_79B9);
            smp_random = smp_random ^ 32'(seed * 32'h85EB_CA6B);
            est_random = est_random ^ 32'(seed * 32'hC2B2_AE35);
            ready_random = ready_random ^ 32'(seed * 32'h27D4_EB2F);
            cfg_random = cfg_random ^ 32'(seed * 32'h1656_67B1);
        end
        $display("test=%s seed=%0d clk period %.3f ns", test_name, seed, clk_period_ns);

        case (test_name)
            "workload": begin
                watchdog_cycles = 150000;
                run_workload();
            end
            "registers": begin
                watchdog_cycles = 60000;
                run_registers();
            end
            default: begin
                finish_fail({"unknown test ", test_name});
            end
        endcase
        finish_pass();
    end

endmodule
