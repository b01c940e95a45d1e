// Shifts a random pattern through every scan chain of the stitched netlist.
`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam int CHECKED_BITS = 64;       // bits compared once a chain is full
    localparam int MAX_EDGES = 16384;
    localparam realtime HALF_PERIOD = 20.0; // 25 MHz tester clock

    // PORTS
    logic        clk = 1'b0;
    logic        rst_n = 1'b1;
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
    logic        cfg_rst_n = 1'b1;
    logic        cfg_req = 1'b0;
    logic        cfg_we = 1'b0;
    logic [9:0]  cfg_addr = '0;
    logic [31:0] cfg_wdata = '0;
    logic        cfg_ack;
    logic [31:0] cfg_rdata;
    logic        scan_mode = 1'b1;
    logic        scan_en = 1'b1;
    logic [7:0]  scan_in = '0;
    logic [7:0]  scan_out;

    // The tester drives both clock pins from one source.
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
        .cfg_clk    (clk),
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

    // CHAIN LENGTHS
    int chains;
    int length [CHAINS];
    bit inverted [CHAINS];
    int longest;

    initial begin
        int value;
        if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
            $fatal(1, "SCAN FAIL: +chains=%0d must be given as %0d", chains, CHAINS);
        end
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
                $fatal(1, "SCAN FAIL: no length for chain %0d", chain);
            end
            if (!$value$plusargs($sformatf("inverted%0d=%%d", chain), value)) begin
                $fatal(1, "SCAN FAIL: no inversion for chain %0d", chain);
            end
            inverted[chain] = value[0];
            longest = length[chain] > longest ? length[chain] : longest;
        end
        if (longest + CHECKED_BITS > MAX_EDGES) begin
            $fatal(1, "SCAN FAIL: a chain of %0d flops is longer than the testbench allows", longest);
        end
    end

    // SHIFT
    // Edge m shifts in sent[chain][m]. After edge m a chain of length L
    // shows the bit shifted in at edge m - L + 1 on its output.
    bit sent [CHAINS][MAX_EDGES + 1];
    int checked [CHAINS];
    int mismatches [CHAINS];
    logic [31:0] lfsr [CHAINS];

    initial begin
        int edges;
        int failures;
        logic expected;
        #1;
        edges = longest + CHECKED_BITS;
        for (int chain = 0; chain < CHAINS; chain++) begin
            lfsr[chain] = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
            checked[chain] = 0;
            mismatches[chain] = 0;
        end

        for (int edge_count = 1; edge_count <= edges; edge_count++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
                sent[chain][edge_count] = lfsr[chain][0];
                scan_in[chain] = lfsr[chain][0];
            end
            #(HALF_PERIOD) clk = 1'b1;
            #(HALF_PERIOD) clk = 1'b0;

            for (int chain = 0; chain < CHAINS; chain++) begin
                if (edge_count >= length[chain]) begin
                    expected = sent[chain][edge_count - length[chain] + 1] ^ inverted[chain];
                    checked[chain]++;
                    if (scan_out[chain] !== expected) begin
                        if (mismatches[chain] == 0) begin
                            $display("chain %0d: after edge %0d scan_out is %b, expected %b", chain, edge_count,
                                     scan_out[chain], expected);
                        end
                        mismatches[chain]++;
                    end
                end
            end
        end

        // RESULT
        failures = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %0d: %0d flops, %0d bits checked, %0d wrong", chain, length[chain], checked[chain],
                     mismatches[chain]);
            if (mismatches[chain] != 0) begin
                failures++;
            end
        end
        if (failures != 0) begin
            $error("SCAN FAIL: %0d of %0d chains do not shift", failures, CHAINS);
        end else begin
            $display("SCAN PASS: %0d chains shift", CHAINS);
        end
        $finish;
    end

endmodule
