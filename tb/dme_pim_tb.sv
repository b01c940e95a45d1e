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
    localparam real CORE_RESET_NS = 240.0;  // minimum rst_n length
    localparam real PORT_RESET_NS = 180.0;  // minimum cfg_rst_n length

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

    // REVISION
    // The metal-fixed revisions carry revision 2: a data bin reads a
    // reliability of 1 or more, and ID[15:8] reads 2.
`ifdef PIM_REVISION_2
    localparam int REVISION = 2;
`else
    localparam int REVISION = 1;
`endif
    localparam logic [31:0] ID_VALUE = {16'h504D, 8'(REVISION), 8'h04};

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
    localparam int READY_SLOW = 2;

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

    // Both clocks start after the first reset has been asserted at 5 ns, as
    // at power-up, so that no edge meets the design's unknown start state.
    // clk_held stops the core clock low, as a tester may in shift mode.
    bit clk_held = 1'b0;

    initial begin
        if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
            clk_period_ns = 9.259;
        end
        #10;
        forever begin
            #(clk_period_ns / 2.0);
            if (clk || !clk_held) begin
                clk = ~clk;
            end
        end
    end

    // The register clock's edges stay off the 10 ps grid of the core clock's
    // edges, so that the two clocks never share an edge.
    initial begin
        #17.305;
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
    logic [63:0] energy_mem [1 + MAX_SYMBOLS * STREAMS];
    int cfg_count = 0;
    int smp_count = 0;
    int est_count = 0;
    int exp_count = 0;
    int event_count = 0;
    bit energy_given = 1'b0;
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

    // Data bins are k = 1 to 25 and 39 to 63; the rest are null bins.
    function automatic bit data_bin(input logic [5:0] index);
        return (index >= 1 && index <= 25) || index >= 39;
    endfunction

    // A case holds revision 1's bins in exp.hex, and revision 2's in
    // exp_rev2.hex where the model wrote them. A case without them differs at
    // revision 2 only where a data bin reads 0, which becomes 1.
    int floored_expected = 0;

    task automatic load_expected(input string folder);
        bit found;
        floored_expected = 0;
        read_file({folder, "exp_rev2.hex"}, found);
        if (REVISION == 2 && found) begin
            $readmemh({folder, "exp_rev2.hex"}, exp_mem, 0, exp_count - 1);
            $display("revision 2: bins from exp_rev2.hex");
            return;
        end
        $readmemh({folder, "exp.hex"}, exp_mem, 0, exp_count - 1);
        if (REVISION == 2) begin
            for (int i = 0; i < exp_count; i++) begin
                if (data_bin(exp_mem[i][37:32]) && exp_mem[i][31:24] == 8'd0) begin
                    exp_mem[i][31:24] = 8'd1;
                    floored_expected = floored_expected + 1;
                end
            end
            $display("revision 2: bins from exp.hex, %0d data bins raised from 0 to 1", floored_expected);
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
            load_expected(folder);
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

        // Bin energy of the case's input without cancellation, in all and
        // for each symbol and stream.
        energy_given = 1'b0;
        read_file({folder, "energy.hex"}, found);
        if (found) begin
            for (int i = 0; i <= MAX_SYMBOLS * STREAMS; i++) begin
                energy_mem[i] = '0;
            end
            $readmemh({folder, "energy.hex"}, energy_mem);
            energy_given = 1'b1;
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

    realtime core_release_at = 0;

    // Every reset edge goes through these, so its time is known at once.
    task automatic set_core_reset(input logic level);
        rst_n = level;
        if (level) begin
            core_release_at = $realtime;
        end else begin
            core_reset_at = $realtime;
        end
    endtask

    realtime cfg_release_at = 0;

    task automatic set_port_reset(input logic level);
        cfg_rst_n = level;
        if (level) begin
            cfg_release_at = $realtime;
        end else begin
            cfg_reset_at = $realtime;
        end
    endtask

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
        end else if (ready_mode == READY_SLOW) begin
            // One bin in sixteen is slower than the lanes write, so the queue
            // stays full and the lanes hold many times in each output pass.
            bin_ready <= random_below(ready_random, 16) == 0;
        end else begin
            bin_ready <= 1'b1;
        end
    end

    // BIN SCOREBOARD
    int score_mode = SCORE_OFF;
    int bins_taken = 0;
    int bins_expected = 0;
    int exp_next = 0;
    int symbol_first [MAX_SYMBOLS];
    int symbol_last [MAX_SYMBOLS];
    realtime symbol_last_ns [MAX_SYMBOLS];
    int set_used [MAX_SYMBOLS];
    int set_base = 0;

    function automatic string bin_text(input logic [43:0] word);
        return $sformatf("stream %0d bin %0d data %06h rel %02h",
                         word[41:38], word[37:32], word[23:0], word[31:24]);
    endfunction

    // The case holds each symbol's bins for every set that can apply to it,
    // sets 0 to v for symbol v, since each set waits for a lane symbol start.
    function automatic int sets_for(input int symbol);
        return symbol < set_count - 1 ? symbol + 1 : set_count;
    endfunction

    // A set applies from symbol ceil(b / 1,024), with b the bins sent when
    // est_ready rises again after its est_last.
    int swap_count = 0;
    int swap_symbol [MAX_SETS];
    int swap_cycle [MAX_SETS];
    logic est_ready_seen = 1'b0;

    always @(posedge clk) begin
        if (judge_core && rst_n && est_ready === 1'b1 && !est_ready_seen && last_taken > swap_count
                && swap_count < MAX_SETS) begin
            swap_symbol[swap_count] = (bins_taken + SYMBOL_BINS - 1) / SYMBOL_BINS;
            swap_cycle[swap_count] = cycle;
            swap_count = swap_count + 1;
        end
        est_ready_seen <= est_ready === 1'b1;
    end

    function automatic int set_of(input int symbol);
        int number;
        number = -1;
        for (int j = 0; j < swap_count; j++) begin
            if (swap_symbol[j] <= symbol) begin
                number = j;
            end
        end
        return number;
    endfunction

    // Every bin taken, scored or not, keeps the reliability rule of its revision.
    int data_zero_bins = 0;
    int data_one_bins = 0;
    int null_bins = 0;

    task automatic check_reliability();
        if (!data_bin(bin_index)) begin
            null_bins = null_bins + 1;
            if (bin_rel !== 8'd0) begin
                error($sformatf("null bin %0d of stream %0d: bin_rel %02h, must be 0", bin_index, bin_stream, bin_rel));
            end
        end else if (bin_rel === 8'd0) begin
            data_zero_bins = data_zero_bins + 1;
            if (REVISION == 2) begin
                error($sformatf("data bin %0d of stream %0d: bin_rel 0, revision 2 reads 1 or more",
                                bin_index, bin_stream));
            end
        end else if (bin_rel === 8'd1) begin
            data_one_bins = data_one_bins + 1;
        end
    endtask

    // Energy of the cleaned bins taken, in all and for each symbol and stream.
    longint bin_energy_total = 0;
    longint bin_energy [MAX_SYMBOLS * STREAMS];

    function automatic longint word_energy(input logic [23:0] data);
        longint real_part;
        longint imag_part;
        real_part = longint'($signed(data[11:0]));
        imag_part = longint'($signed(data[23:12]));
        return real_part * real_part + imag_part * imag_part;
    endfunction

    task automatic take_bin();
        logic [43:0] got;
        logic [43:0] expected;
        int symbol;
        int position;
        int alive;
        got = {2'b00, bin_stream, bin_index, bin_rel, bin_data};
        symbol = bins_taken / SYMBOL_BINS;
        position = bins_taken % SYMBOL_BINS;
        check_reliability();
        bin_energy_total = bin_energy_total + word_energy(bin_data);
        if (symbol < MAX_SYMBOLS) begin
            bin_energy[symbol * STREAMS + int'(bin_stream)] += word_energy(bin_data);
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
            if (position == 0) begin
                set_used[symbol] = set_of(symbol);
            end
            if (symbol >= MAX_SYMBOLS || set_base + sets_for(symbol) * SYMBOL_BINS > exp_count) begin
                error($sformatf("bin %0d beyond the expected symbols: got %s", bins_taken, bin_text(got)));
            end else if (set_used[symbol] < 0 || set_used[symbol] >= sets_for(symbol)) begin
                if (position == 0) begin
                    error($sformatf("symbol %0d: estimate set %0d cannot apply (sets swapped in: %0d)",
                                    symbol, set_used[symbol], swap_count));
                end
            end else begin
                expected = exp_mem[set_base + set_used[symbol] * SYMBOL_BINS + position];
                if (got !== {2'b00, expected[41:0]}) begin
                    string matching;
                    matching = "";
                    for (int j = 0; j < sets_for(symbol); j++) begin
                        if (got === {2'b00, exp_mem[set_base + j * SYMBOL_BINS + position][41:0]}) begin
                            matching = {matching, $sformatf(" %0d", j)};
                        end
                    end
                    error($sformatf("MISMATCH test=%s symbol %0d output %0d: expected %s (estimate set %0d), got %s (matching sets:%s)",
                                    test_name, symbol, position, bin_text(expected), set_used[symbol],
                                    bin_text(got), matching));
                end
            end
            if (position == SYMBOL_BINS - 1) begin
                $display("symbol %0d: bins of estimate set %0d, last bin at cycle %0d", symbol, set_used[symbol], cycle);
                if (symbol < MAX_SYMBOLS) begin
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
        bins_expected = mode == SCORE_SETS ? end_symbols * SYMBOL_BINS : exp_count;
        bins_taken = 0;
        exp_next = 0;
        set_base = 0;
        swap_count = 0;
        data_zero_bins = 0;
        data_one_bins = 0;
        null_bins = 0;
        bin_energy_total = 0;
        for (int i = 0; i < MAX_SYMBOLS * STREAMS; i++) begin
            bin_energy[i] = 0;
        end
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
                     test_name, cycle, bins_taken, bins_expected);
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

    // Bins come only from symbols framed after the last core reset, so
    // bin_valid stays low until a sample with smp_sos has been taken.
    bit framing_seen = 1'b0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            framing_seen <= 1'b0;
        end else if (smp_valid && smp_ready === 1'b1 && smp_sos) begin
            framing_seen <= 1'b1;
        end
    end

    always @(negedge clk) begin
        if (judge_core && rst_n && !framing_seen && bin_valid !== 1'b0) begin
            error($sformatf("bin_valid %b after the core reset, before any start of symbol was taken", bin_valid));
        end
    end

    // est_ready is low from the cycle after an est_last transfer.
    always @(posedge clk) begin
        if (judge_core && rst_n && est_after_last && est_ready !== 1'b0) begin
            error("est_ready still high in the cycle after the est_last transfer");
        end
    end

    // With nothing armed and no stall, both ready outputs rise within four
    // cycles of the core reset's release.
    bit ready_after_reset = 1'b0;

    task automatic check_ready_after_reset();
        wait_cycles(5);
        if (rst_n && (smp_ready !== 1'b1 || est_ready !== 1'b1)) begin
            error($sformatf("five cycles after the core reset: smp_ready %b est_ready %b, both must be 1",
                            smp_ready, est_ready));
        end
    endtask

    // At real-time pacing with bin_ready high the sample port never stalls.
    always @(posedge clk) begin
        if (judge_core && rst_n && smp_pace == PACE_REAL && smp_run && ready_mode == READY_ON
                && smp_valid === 1'b1 && smp_ready !== 1'b1) begin
            error($sformatf("smp_ready low at real-time pacing, sample %0d", smp_next));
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
    // falls only after the request has fallen, read data changes only as the
    // acknowledge of a read rises, and cfg_ack is low in a port reset.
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
            if (cfg_rdata !== cfg_rdata_seen && !(cfg_ack === 1'b1 && !cfg_ack_seen && cfg_read_open)) begin
                error($sformatf("cfg_rdata changed from %08h to %08h away from the acknowledge of a read",
                                cfg_rdata_seen, cfg_rdata));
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
    // The master normally sits in the cfg_clk domain, so its own reset drops
    // the request. With cfg_hold set it stays outside and holds the request.
    bit cfg_hold = 1'b0;
    realtime cfg_req_rise_ns = 0;

    always @(negedge cfg_rst_n) begin
        if (!cfg_hold) begin
            cfg_req <= 1'b0;
        end
    end

    // cfg_ack changes three or four cfg_clk cycles after the edge that
    // samples the change of cfg_req. The master changes and looks on falling
    // edges, so it sees the change on the fourth or fifth.
    localparam int CFG_PHASE_MIN = 4;
    localparam int CFG_PHASE_MAX = 5;
    bit cfg_strict = 1'b1;
    int cfg_transfers = 0;
    realtime cfg_ack_rise_ns = 0;

    // The master drives on the falling edge of cfg_clk and samples there too,
    // half a cycle away from the design's own edge.
    task automatic cfg_transfer(input bit write, input logic [9:0] addr, input logic [31:0] wdata,
                                output logic [31:0] rdata, output int status);
        int waited;
        bit scramble;
        bit bounded;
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
        cfg_req_rise_ns = $realtime;
        cfg_read_open = !write;

        // The block captures address, data and direction at the edge that
        // samples the request, so they are free from the next falling edge.
        // That edge is known only once the port's reset synchronizer has
        // released, and a request held across a port reset is captured again.
        scramble = !cfg_hold && $realtime - cfg_release_at > 3 * CFG_PERIOD_NS;

        // The phase bound holds once each side has seen the other leave
        // reset, which takes up to four cycles after a release.
        bounded = cfg_strict && $realtime - cfg_release_at > 4 * CFG_PERIOD_NS
                  && $realtime - core_release_at > 4 * CFG_PERIOD_NS;
        waited = 0;
        do begin
            @(negedge cfg_clk);
            waited = waited + 1;
            if (waited == 1 && cfg_rst_n && scramble) begin
                cfg_we = next_random(cfg_random) < 32'h8000_0000;
                cfg_addr = 10'(next_random(cfg_random));
                cfg_wdata = next_random(cfg_random);
            end
            if (!cfg_rst_n && !cfg_hold) begin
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
        if (bounded && (waited < CFG_PHASE_MIN || waited > CFG_PHASE_MAX)) begin
            error($sformatf("register port: acknowledge rose on the %0d. falling edge after the request, expected the %0d. or %0d.",
                            waited, CFG_PHASE_MIN, CFG_PHASE_MAX));
        end
        cfg_req = 1'b0;
        if (!write && $isunknown(rdata)) begin
            error($sformatf("register port: unknown read data %08h at addr %03h", rdata, addr));
        end

        // Once acknowledged the transfer is done, and a reset here only ends
        // the wait, since it clears cfg_ack.
        waited = 0;
        do begin
            @(negedge cfg_clk);
            waited = waited + 1;
            if (waited > CFG_TIMEOUT) begin
                status = CFG_TIMED_OUT;
                error($sformatf("register port: acknowledge still high %0d cycles after the request fell", CFG_TIMEOUT));
            end
        end while (status == CFG_DONE && cfg_ack !== 1'b0);
        if (bounded && cfg_rst_n && status == CFG_DONE && (waited < CFG_PHASE_MIN || waited > CFG_PHASE_MAX)) begin
            error($sformatf("register port: acknowledge fell on the %0d. falling edge after the request fell, expected the %0d. or %0d.",
                            waited, CFG_PHASE_MIN, CFG_PHASE_MAX));
        end
        cfg_read_open = 1'b0;

        cfg_transfers = cfg_transfers + 1;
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
    // From a random start a reset synchronizer may already output 0, so its
    // assertion makes no falling edge, and flops behind a closed clock gate
    // never see the reset. The first pulse lets the synchronizers release on
    // the running clocks, and the second then reaches every flop.
    task automatic first_reset();
        #5;
        set_core_reset(1'b0);
        set_port_reset(1'b0);
        repeat (3) @(negedge cfg_clk);
        set_core_reset(1'b1);
        set_port_reset(1'b1);
        repeat (4) @(negedge cfg_clk);
        set_core_reset(1'b0);
        set_port_reset(1'b0);
        repeat (2) @(negedge cfg_clk);
        judge_core = 1'b1;
        judge_cfg = 1'b1;
        repeat (4) @(negedge cfg_clk);
        set_core_reset(1'b1);
        set_port_reset(1'b1);
        shadow_reset();
        repeat (4) @(negedge cfg_clk);
        @(negedge clk);
    endtask

    task automatic pulse_reset(input bit core, input bit port, input real length_ns);
        if (core) begin
            set_core_reset(1'b0);
        end
        if (port) begin
            set_port_reset(1'b0);
        end
        #(length_ns);
        if (core) begin
            set_core_reset(1'b1);
            shadow_reset();
        end
        if (port) begin
            set_port_reset(1'b1);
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
        while (bins_taken < bins_expected && cycle - started < timeout) begin
            @(negedge clk);
        end
        if (bins_taken < bins_expected) begin
            error($sformatf("only %0d of %0d bins within %0d cycles", bins_taken, bins_expected, timeout));
        end
        wait_cycles(2000);
        if (bins_taken != bins_expected) begin
            error($sformatf("%0d bins, expected %0d", bins_taken, bins_expected));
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
        symbols = end_symbols;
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

        // In shift mode both resets come straight from the pins, so both
        // halves of the port work as soon as the pins release.
        scan_mode = 1'b1;
        wait_cycles(4);
        set_core_reset(1'b0);
        set_port_reset(1'b0);
        #(CORE_RESET_NS);
        set_core_reset(1'b1);
        set_port_reset(1'b1);
        shadow_reset();
        cfg_expect(REG_ID, ID_VALUE, "first read after both resets in scan mode");
        cfg_write(REG_THRESH, 32'h1_2345);
        cfg_expect(REG_THRESH, 32'h1_2345, "THRESH in scan mode");
        scan_mode = 1'b0;
        wait_cycles(4);
        cfg_expect(REG_THRESH, 32'h1_2345, "THRESH after scan mode");
    endtask

    // RUN: RANDOM PULSES
    // Random pacing, framing errors in the case, and STATUS cleared at the end.
    task automatic run_pulses();
        run_case("pulses", PACE_RANDOM, READY_ON);
        cfg_write(REG_STATUS, 32'h3);
        cfg_expect(REG_STATUS, 32'h0, "STATUS after writing 1 to both bits");
    endtask

    // RUN: BACK-PRESSURE
    task automatic run_backpressure();
        int stalled;
        int taken_before;
        load_case("backpressure");
        first_reset();
        apply_config();
        ready_mode = READY_RANDOM;
        score_start(SCORE_LIST);
        traffic_start(PACE_FULL);
        wait_bins(300);

        // 20,000 cycles without bin_ready in the middle of symbol 0: the queue
        // fills, the lanes hold and the time-buffer stall stops the samples.
        ready_low_until = cycle + 20000;
        stalled = 0;
        while (cycle < ready_low_until) begin
            @(negedge clk);
            if (smp_ready === 1'b0 && smp_next < smp_count) begin
                stalled = stalled + 1;
            end
        end
        $display("bin_ready low for 20000 cycles after bin 300: %0d bins then, smp_ready low for %0d cycles with samples waiting",
                 bins_taken, stalled);
        if (stalled < 10000) begin
            error("the hold on bin_ready did not reach the sample port");
        end

        // A slow reader follows for 20,000 cycles, with the queue full.
        ready_mode = READY_SLOW;
        taken_before = bins_taken;
        wait_cycles(20000);
        $display("bin_ready high one cycle in sixteen for 20000 cycles: %0d bins taken",
                 bins_taken - taken_before);
        ready_mode = READY_RANDOM;
        finish_case(watchdog_cycles);
        check_end_registers();
    endtask

    // RUN: ESTIMATE SWAPS
    // Set 1 follows set 0 back to back, set 2 is sent slowly across a lane
    // symbol start, and sets 3 and 4 end in later rounds. A lane symbol is
    // about 12,840 cycles of four rounds, and each set is timed from the
    // est_ready rise that marks the swap of the set before.
    task automatic wait_sets_taken(input int count);
        while (last_taken < count) begin
            @(negedge clk);
        end
        $display("cycle %0d: est_last of set %0d taken, %0d cycles after the last swap",
                 last_cycle[count - 1], count - 1, last_cycle[count - 1] - swap_cycle[swap_count - 1]);
    endtask

    task automatic wait_swaps(input int count);
        while (swap_count < count) begin
            @(negedge clk);
        end
        $display("cycle %0d: est_ready rose, set %0d applies from symbol %0d",
                 swap_cycle[count - 1], count - 1, swap_symbol[count - 1]);
    endtask

    task automatic run_estimates();
        load_case("estimates");
        if (set_count != 5) begin
            finish_fail("the estimates case must hold five sets");
        end
        first_reset();
        apply_config();
        ready_mode = READY_ON;
        score_start(SCORE_SETS);
        traffic_start(PACE_FULL);

        est_stop = set_end[1];
        wait_swaps(1);
        wait_sets_taken(2);
        wait_swaps(2);

        est_gap = 15;
        est_stop = set_end[2];
        wait_sets_taken(3);
        est_gap = 0;
        wait_swaps(3);

        wait_cycles(6000);
        est_stop = set_end[3];
        wait_sets_taken(4);
        wait_swaps(4);

        wait_cycles(9800);
        est_stop = set_end[4];
        wait_sets_taken(5);

        finish_case(watchdog_cycles);
        check_end_registers();
        for (int v = 1; v < end_symbols; v++) begin
            if (set_used[v] < set_used[v - 1]) begin
                error($sformatf("symbol %0d went back from estimate set %0d to %0d", v, set_used[v - 1], set_used[v]));
            end
        end
    endtask

    // RUN: R1, A PAIR AT SAMPLE 0
    // Without +pace the case runs at real-time pacing, then after a reset of
    // both domains at full pace.
    task automatic run_pair_zero();
        string pace;
        if ($value$plusargs("pace=%s", pace)) begin
            run_case("pair_zero", pace == "full" ? PACE_FULL : PACE_REAL, READY_ON);
            return;
        end
        run_case("pair_zero", PACE_REAL, READY_ON);
        $display("pair_zero at real-time pacing: %0d bins", bins_taken);
        traffic_stop();

        pulse_reset(1'b1, 1'b1, CORE_RESET_NS);
        cfg_expect(REG_ID, ID_VALUE, "first read after the reset between the paces");
        apply_config();
        ready_mode = READY_ON;
        score_start(SCORE_LIST);
        traffic_start(PACE_FULL);
        finish_case(watchdog_cycles);
        check_end_registers();
        $display("pair_zero at full pace: %0d bins", bins_taken);
    endtask

    // RUN: PULSES HALF-WAY BETWEEN SAMPLES
    // Besides the bins themselves, the cleaned bins must keep no more than 1%
    // of the energy that the case's input leaves without cancellation, and
    // no stream of a symbol more than 10%.
    localparam longint REMOVED_TOTAL = 100;   // 20 dB
    localparam longint REMOVED_STREAM = 10;   // 10 dB

    function automatic real decibels(input longint uncancelled, input longint cleaned);
        return cleaned > 0 ? 10.0 * $log10(real'(uncancelled) / real'(cleaned)) : 99.9;
    endfunction

    task automatic check_energy();
        int worst;
        real worst_db;
        real removed;
        if (!energy_given || energy_mem[0] == 0) begin
            error({"case ", case_name, " gives no uncancelled energy"});
            return;
        end
        worst = 0;
        worst_db = 99.9;
        for (int i = 0; i < end_symbols * STREAMS; i++) begin
            removed = decibels(longint'(energy_mem[1 + i]), bin_energy[i]);
            if (removed < worst_db) begin
                worst = i;
                worst_db = removed;
            end
        end
        removed = decibels(longint'(energy_mem[0]), bin_energy_total);
        $display("energy: %0d left of %0d without cancellation, %.1f dB removed; worst stream %0d of symbol %0d, %.1f dB",
                 bin_energy_total, energy_mem[0], removed, worst % STREAMS, worst / STREAMS, worst_db);

        if (bin_energy_total * REMOVED_TOTAL > longint'(energy_mem[0])) begin
            error($sformatf("ENERGY in all: %0d of %0d left, %.1f dB removed, at least 20 dB required",
                            bin_energy_total, energy_mem[0], removed));
        end
        for (int i = 0; i < end_symbols * STREAMS; i++) begin
            if (bin_energy[i] * REMOVED_STREAM > longint'(energy_mem[1 + i])) begin
                error($sformatf("ENERGY symbol %0d stream %0d: %0d of %0d left, %.1f dB removed, at least 10 dB required",
                                i / STREAMS, i % STREAMS, bin_energy[i], energy_mem[1 + i],
                                decibels(longint'(energy_mem[1 + i]), bin_energy[i])));
            end
        end
    endtask

    task automatic run_half_pulses();
        run_case("half_pulses", PACE_FULL, READY_ON);
        check_energy();
    endtask

    // RUN: EACH RESET ALONE IN MID-TRAFFIC
    // reset_a runs with samples and bins flowing until a core reset cuts it
    // during a register read, then reset_b starts from the first cycle after
    // the reset, and the register port is reset alone in its middle.
    task automatic run_resets();
        logic [31:0] data;
        int status;
        int bins_before;
        logic [31:0] old_thresh;
        realtime reset_ns;

        load_case("reset_a");
        first_reset();
        apply_config();
        ready_mode = READY_ON;
        score_start(SCORE_LIST);
        smp_gap = 3;
        traffic_start(PACE_GAP);
        wait_bins(100);
        if (smp_next >= smp_count) begin
            error("reset_a: samples ended before the bins started");
        end

        // Core reset during a held read, in the cycle after bin_valid falls
        // between two groups of bins, while the queue reads of the next group
        // are in flight. The reset holds the read back, so the phase bound
        // is off for it.
        old_thresh = reg_value(REG_THRESH);
        cfg_strict = 1'b0;
        fork
            begin
                cfg_transfer(1'b0, REG_THRESH, '0, data, status);
            end
            begin
                logic valid_seen;
                wait (cfg_req === 1'b1);
                valid_seen = 1'b0;
                forever begin
                    @(negedge clk);
                    if (valid_seen && bin_valid === 1'b0) begin
                        break;
                    end
                    valid_seen = bin_valid === 1'b1;
                end
                #2;
                bins_before = bins_taken;
                smp_run = 1'b0;
                est_run = 1'b0;
                reset_ns = $realtime;
                set_core_reset(1'b0);
                #400;
                load_case("reset_b");
                score_start(SCORE_LIST);
                smp_gap = 3;
                traffic_start(PACE_GAP);
                @(negedge clk);
                set_core_reset(1'b1);
                shadow_reset();
            end
        join
        cfg_strict = 1'b1;
        $display("core reset after %0d bins of reset_a, samples offered from the first cycle after it", bins_before);

        // A read carried out before the reset may be acknowledged in its
        // first cycles with the old value, otherwise it is carried out after.
        if (status != CFG_DONE) begin
            error("read of THRESH held across the core reset did not complete");
        end else if (cfg_ack_rise_ns > reset_ns + 5 * CFG_PERIOD_NS && cfg_ack_rise_ns < core_release_at) begin
            error("the read held across the core reset was acknowledged inside the reset");
        end else if (data !== (cfg_ack_rise_ns < core_release_at ? old_thresh : 32'h4000)) begin
            error($sformatf("read of THRESH held across the core reset: %08h, expected %08h", data,
                            cfg_ack_rise_ns < core_release_at ? old_thresh : 32'h4000));
        end
        check_ready_after_reset();

        // Lane registers of reset_b go in beside its first samples and must be
        // done before its first lane symbol starts.
        apply_config();
        if (swap_count > 0) begin
            error($sformatf("reset_b: lane symbol 0 started at cycle %0d, before its register writes were done", swap_cycle[0]));
        end

        // A second core reset 20 cycles into lane symbol 0, while the lanes
        // fetch their first pair lists, then reset_b again from its start.
        while (swap_count == 0) begin
            @(negedge clk);
        end
        wait_cycles(20);
        smp_run = 1'b0;
        est_run = 1'b0;
        set_core_reset(1'b0);
        #(CORE_RESET_NS);
        load_case("reset_b");
        score_start(SCORE_LIST);
        smp_gap = 3;
        traffic_start(PACE_GAP);
        @(negedge clk);
        set_core_reset(1'b1);
        shadow_reset();
        check_ready_after_reset();
        apply_config();
        if (swap_count > 0) begin
            error("reset_b: lane symbol 0 started before its register writes were done");
        end

        // Register port reset alone during a read, then a read in its first cycle.
        wait_cycles(400);
        fork
            begin
                cfg_transfer(1'b0, REG_NORM_X, '0, data, status);
            end
            begin
                wait (cfg_req === 1'b1);
                @(posedge cfg_clk);
                #13;
                set_port_reset(1'b0);
                #(PORT_RESET_NS + 20.0);
                set_port_reset(1'b1);
            end
        join
        if (status != CFG_ABORTED) begin
            error("read cut by the register port reset was not aborted");
        end
        cfg_expect(REG_NORM_X, reg_value(REG_NORM_X), "first read after the register port reset");
        cfg_expect(REG_THRESH, 32'h4000, "THRESH after the register port reset");
        if (smp_next >= smp_count) begin
            error("reset_b: samples ended before the register port reset");
        end

        finish_case(watchdog_cycles);
        check_end_registers();

        scan_mode_reset();
    endtask

    // A core reset in scan mode with the core clock stopped, while the output
    // queue streams bins. The reset synchronizer is bypassed, so no clock
    // edge clears the queue's read pipeline: only the reset does. The queue
    // is filled by 400 cycles without bin_ready first, so that a read is in
    // flight in every cycle of the stream.
    task automatic scan_mode_reset();
        int streaming;
        load_case("reset_b");
        pulse_reset(1'b1, 1'b0, CORE_RESET_NS);
        wait_cycles(4);
        apply_config();
        score_start(SCORE_LIST);
        traffic_start(PACE_FULL);
        wait_bins(300);
        ready_low_until = cycle + 400;
        streaming = 0;
        while (streaming < 8) begin
            @(negedge clk);
            streaming = bin_valid === 1'b1 && bin_ready === 1'b1 ? streaming + 1 : 0;
        end
        $display("cycle %0d: core clock stopped after %0d bins of reset_b, core reset in scan mode", cycle, bins_taken);

        smp_run = 1'b0;
        est_run = 1'b0;
        clk_held = 1'b1;
        scan_mode = 1'b1;
        #20;
        set_core_reset(1'b0);
        #(CORE_RESET_NS);
        set_core_reset(1'b1);
        shadow_reset();
        score_start(SCORE_OFF);
        #20;
        clk_held = 1'b0;
        wait_cycles(200);
        scan_mode = 1'b0;
        wait_cycles(4);

        // The block then runs reset_b from its start.
        apply_config();
        score_start(SCORE_LIST);
        traffic_start(PACE_FULL);
        finish_case(watchdog_cycles);
        check_end_registers();
    endtask

    // RUN: CORE RESET IN A TURN'S LOOP FILL
    // reset_a runs at full pace until fill_reset_request rises, then a core
    // reset of the minimum length cuts it and reset_b follows with a new
    // estimate set and samples from its first cycle. No port shows where a
    // turn's fill lies, so a watch of the lanes outside the bench sets the
    // request (project check, tests/fill).
    bit fill_reset_request = 1'b0;

    task automatic run_fill_reset();
        load_case("reset_a");
        first_reset();
        apply_config();
        ready_mode = READY_ON;
        score_start(SCORE_LIST);
        traffic_start(PACE_FULL);
        while (!fill_reset_request && bins_taken < exp_count) begin
            @(negedge clk);
        end
        if (!fill_reset_request) begin
            finish_fail("no reset request came from a lane watch");
        end

        smp_run = 1'b0;
        est_run = 1'b0;
        $display("cycle %0d: core reset after %0d bins of reset_a", cycle, bins_taken);
        set_core_reset(1'b0);
        load_case("reset_b");
        score_start(SCORE_LIST);
        #(CORE_RESET_NS);
        set_core_reset(1'b1);
        shadow_reset();
        @(negedge clk);
        traffic_start(PACE_FULL);
        check_ready_after_reset();
        apply_config();
        if (swap_count > 0) begin
            error("reset_b: lane symbol 0 started before its register writes were done");
        end
        finish_case(watchdog_cycles);
        check_end_registers();
    endtask

    // Value that the case's cfg.hex leaves in a register, else its reset value.
    function automatic logic [31:0] reg_value(input logic [9:0] addr);
        logic [31:0] value;
        int i;
        i = reg_index(addr);
        value = i >= 0 ? reg_reset[i] : '0;
        for (int w = 0; w < cfg_count; w++) begin
            if (cfg_mem[w][41:32] == addr) begin
                value = cfg_mem[w][31:0] & (i >= 0 ? reg_mask[i] : '0);
            end
        end
        return value;
    endfunction

    // RUN: RESETS AT MINIMUM LENGTH
    localparam int KIND_CORE = 0;
    localparam int KIND_PORT = 1;
    localparam int KIND_BOTH = 2;

    function automatic string kind_name(input int kind);
        if (kind == KIND_CORE) begin
            return "core";
        end else if (kind == KIND_PORT) begin
            return "register port";
        end
        return "double";
    endfunction

    // Both resets at their own minimum length, asserted together when both.
    task automatic minimum_reset(input int kind);
        if (kind != KIND_PORT) begin
            set_core_reset(1'b0);
        end
        if (kind != KIND_CORE) begin
            set_port_reset(1'b0);
        end
        if (kind == KIND_PORT) begin
            #(PORT_RESET_NS);
            set_port_reset(1'b1);
        end else if (kind == KIND_CORE) begin
            #(CORE_RESET_NS);
            set_core_reset(1'b1);
        end else begin
            #(PORT_RESET_NS);
            set_port_reset(1'b1);
            #(CORE_RESET_NS - PORT_RESET_NS);
            set_core_reset(1'b1);
        end
    endtask

    // Random samples, estimates, bin_ready and register writes.
    task automatic random_traffic(input int cycles);
        int stop_at;
        for (int i = 0; i < MAX_SMP / 4; i++) begin
            smp_mem[i] = {3'b000, next_random(main_random) < 32'h1000_0000, 4'(next_random(main_random)),
                          next_random(main_random)};
        end
        for (int i = 0; i < MAX_EST / 4; i++) begin
            est_mem[i] = {1'b0, next_random(main_random) < 32'h0100_0000, 4'(next_random(main_random)),
                          6'(next_random(main_random)), next_random(main_random)};
        end
        smp_count = MAX_SMP / 4;
        est_count = MAX_EST / 4;
        score_start(SCORE_OFF);
        ready_mode = READY_RANDOM;
        traffic_start(PACE_RANDOM);
        stop_at = cycle + cycles;
        while (cycle < stop_at) begin
            logic [9:0] addr;
            logic [31:0] data;
            addr = next_random(main_random) < 32'h8000_0000 ? reg_addr[random_below(main_random, REG_COUNT)]
                                                           : 10'(next_random(main_random));
            data = next_random(main_random);
            if (addr != REG_STATUS && addr != REG_CTRL) begin
                cfg_write(addr, data);
                shadow_write(addr, data);
            end
        end
    endtask

    // One register transfer with a minimum-length reset starting in a given
    // cfg_clk cycle of it, at a random point inside the cycle.
    task automatic reset_in_transfer(input int kind, input bit write, input int offset);
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [31:0] data;
        logic [31:0] readback;
        logic [31:0] expected;
        int status;
        realtime reset_ns;
        realtime window_ns;
        realtime acked_ns;
        realtime released_ns;
        bit held;
        string what;

        old_value = 32'h10000 | 19'(next_random(main_random));
        new_value = 32'h20000 | 19'(next_random(main_random));
        cfg_write(REG_THRESH, old_value);
        held = kind != KIND_CORE && offset % 2 == 1;
        cfg_hold = held;
        cfg_strict = 1'b0;
        what = $sformatf("%s reset in cycle %0d of a read", kind_name(kind), offset);
        if (write) begin
            what = $sformatf("%s reset in cycle %0d of a write", kind_name(kind), offset);
        end
        if (held) begin
            what = {what, " held across it"};
        end

        fork
            begin
                cfg_transfer(write, REG_THRESH, new_value, data, status);
            end
            begin
                wait (cfg_req === 1'b1);
                #(CFG_PERIOD_NS * offset + 4.0 + random_below(main_random, 3200) / 100.0);
                reset_ns = $realtime;
                minimum_reset(kind);
            end
        join
        acked_ns = cfg_ack_rise_ns;
        released_ns = core_release_at;
        cfg_hold = 1'b0;
        wait_cycles(8);
        cfg_strict = 1'b1;
        cfg_read(REG_THRESH, readback);

        // An acknowledge in the first cycles of a core reset can only complete
        // an access that the core carried out before it: the phase takes four
        // cycles at most, and one more covers the edge that samples the reset.
        window_ns = reset_ns + 5 * CFG_PERIOD_NS;
        if (kind == KIND_CORE) begin
            if (status != CFG_DONE) begin
                error({what, ": transfer not completed"});
            end else if (acked_ns > window_ns && acked_ns < released_ns) begin
                error($sformatf("%s: acknowledged at %.1f ns, inside the core reset (%.1f to %.1f ns)",
                                what, acked_ns, reset_ns, released_ns));
            end else if (write) begin
                if (readback !== (acked_ns < released_ns ? 32'h4000 : new_value)) begin
                    error($sformatf("%s: THRESH %08h, expected %08h", what, readback,
                                    acked_ns < released_ns ? 32'h4000 : new_value));
                end
            end else begin
                if (data !== (acked_ns < released_ns ? old_value : 32'h4000)) begin
                    error($sformatf("%s: read %08h, expected %08h", what, data,
                                    acked_ns < released_ns ? old_value : 32'h4000));
                end
            end
        end else if (kind == KIND_PORT) begin
            if (write && readback !== new_value && !(status == CFG_ABORTED && readback === old_value)) begin
                error($sformatf("%s: THRESH %08h, expected %08h", what, readback, new_value));
            end
            if (!write && status == CFG_DONE && data !== old_value) begin
                error($sformatf("%s: read %08h, expected %08h", what, data, old_value));
            end
            if (held && status != CFG_DONE) begin
                error({what, ": held request not carried out after the reset"});
            end
        end else begin
            // A transfer done before the resets is wiped by the core reset;
            // otherwise only a held request is carried out, after both.
            if (status == CFG_DONE && acked_ns > reset_ns && acked_ns < released_ns) begin
                error($sformatf("%s: acknowledged at %.1f ns, inside the resets (%.1f to %.1f ns)",
                                what, acked_ns, reset_ns, released_ns));
            end else if (write) begin
                expected = held && !(status == CFG_DONE && acked_ns < reset_ns) ? new_value : 32'h4000;
                if (readback !== expected) begin
                    error($sformatf("%s: THRESH %08h, expected %08h", what, readback, expected));
                end
            end else if (status == CFG_DONE) begin
                expected = acked_ns < reset_ns ? old_value : 32'h4000;
                if (data !== expected) begin
                    error($sformatf("%s: read %08h, expected %08h", what, data, expected));
                end
            end
            if (held && status != CFG_DONE) begin
                error({what, ": held request not carried out after the resets"});
            end
        end
        if (kind != KIND_PORT) begin
            shadow_reset();
        end
    endtask

    task automatic run_reset_min();
        logic [31:0] data;
        int status;
        int span;
        realtime started;
        first_reset();

        // From a random state: traffic and register writes, then each kind.
        for (int kind = KIND_CORE; kind <= KIND_BOTH; kind++) begin
            random_traffic(1500 + random_below(main_random, 1500));
            smp_run = 1'b0;
            est_run = 1'b0;
            minimum_reset(kind);
            wait_cycles(2);
            if (kind != KIND_PORT) begin
                shadow_reset();
                check_ready_after_reset();
            end
            check_registers($sformatf("after a minimum %s reset from a random state", kind_name(kind)),
                            kind != KIND_PORT);
        end

        // Length of an undisturbed transfer in cfg_clk cycles.
        started = $realtime;
        cfg_transfer(1'b0, REG_THRESH, '0, data, status);
        span = int'(($realtime - started) / CFG_PERIOD_NS);
        $display("an undisturbed read takes %0d cfg_clk cycles from the request", span);

        for (int kind = KIND_CORE; kind <= KIND_BOTH; kind++) begin
            for (int write = 0; write < 2; write++) begin
                for (int offset = 0; offset <= span + 1; offset++) begin
                    reset_in_transfer(kind, write[0], offset);
                end
            end
        end
        $display("%0d resets inside register transfers", 3 * 2 * (span + 2));

        // The block still works: reset_b from a reset of both.
        load_case("reset_b");
        minimum_reset(KIND_BOTH);
        shadow_reset();
        wait_cycles(2);
        apply_config();
        ready_mode = READY_ON;
        score_start(SCORE_LIST);
        traffic_start(PACE_FULL);
        finish_case(watchdog_cycles);
        check_end_registers();
    endtask

    // RUN: RELIABILITY FLOOR
    // rel_floor runs at REL_SHIFT 31, where every data bin of revision 1 reads
    // 0. rel_weak follows a reset of both domains, at REL_SHIFT 12 with random
    // pacing and bin_ready, and four zero estimates a stream, so that about
    // half of its data bins read 0 at revision 1.
    task automatic reliability_summary(input string name);
        $display("%s, revision %0d: data bins read 0 in %0d and 1 in %0d, null bins 0 in %0d",
                 name, REVISION, data_zero_bins, data_one_bins, null_bins);
        if (data_zero_bins + data_one_bins == 0) begin
            error({name, ": no data bin read 0 or 1"});
        end
    endtask

    task automatic run_reliability();
        run_case("rel_floor", PACE_FULL, READY_ON);
        reliability_summary("rel_floor");
        traffic_stop();

        pulse_reset(1'b1, 1'b1, CORE_RESET_NS);
        cfg_expect(REG_ID, ID_VALUE, "first read after the reset between the cases");
        load_case("rel_weak");
        apply_config();
        ready_mode = READY_RANDOM;
        score_start(SCORE_LIST);
        traffic_start(PACE_RANDOM);
        finish_case(watchdog_cycles);
        check_end_registers();
        reliability_summary("rel_weak");
    endtask

    // RUN: IDENTITY
    // ID is the first access after the first reset, after each reset at its
    // minimum length from random traffic, and after both resets in scan mode.
    task automatic run_identity();
        logic [31:0] data;
        first_reset();
        cfg_read(REG_ID, data);
        $display("ID %08h after the first reset: revision %0d, %0d lanes", data, data[15:8], data[7:0]);
        if (data !== ID_VALUE) begin
            error($sformatf("ID %08h, expected %08h for revision %0d", data, ID_VALUE, REVISION));
        end

        for (int kind = KIND_CORE; kind <= KIND_BOTH; kind++) begin
            random_traffic(800 + random_below(main_random, 800));
            smp_run = 1'b0;
            est_run = 1'b0;
            minimum_reset(kind);
            if (kind != KIND_PORT) begin
                shadow_reset();
            end
            cfg_expect(REG_ID, ID_VALUE, $sformatf("first read after a minimum %s reset", kind_name(kind)));
        end

        cfg_write(REG_ID, ~ID_VALUE);
        cfg_expect(REG_ID, ID_VALUE, "after a write of its complement");

        scan_mode = 1'b1;
        wait_cycles(4);
        pulse_reset(1'b1, 1'b1, CORE_RESET_NS);
        cfg_expect(REG_ID, ID_VALUE, "first read after both resets in scan mode");
        scan_mode = 1'b0;
        wait_cycles(4);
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
        $display("test=%s seed=%0d clk period %.3f ns, revision %0d", test_name, seed, clk_period_ns, REVISION);

        case (test_name)
            "workload": begin
                watchdog_cycles = 150000;
                run_workload();
            end
            "registers": begin
                watchdog_cycles = 60000;
                run_registers();
            end
            "pulses": begin
                watchdog_cycles = 80000;
                run_pulses();
            end
            "backpressure": begin
                watchdog_cycles = 130000;
                run_backpressure();
            end
            "estimates": begin
                watchdog_cycles = 150000;
                run_estimates();
            end
            "detector": begin
                watchdog_cycles = 100000;
                run_case("detector", PACE_FULL, READY_ON);
            end
            "resets": begin
                watchdog_cycles = 130000;
                run_resets();
            end
            "reset_min": begin
                watchdog_cycles = 150000;
                run_reset_min();
            end
            "pair_zero": begin
                watchdog_cycles = 180000;
                run_pair_zero();
            end
            "half_pulses": begin
                watchdog_cycles = 100000;
                run_half_pulses();
            end
            "fill_reset": begin
                watchdog_cycles = 100000;
                run_fill_reset();
            end
            "reliability": begin
                watchdog_cycles = 150000;
                run_reliability();
            end
            "identity": begin
                watchdog_cycles = 60000;
                run_identity();
            end
            default: begin
                finish_fail({"unknown test ", test_name});
            end
        endcase
        finish_pass();
    end

endmodule
