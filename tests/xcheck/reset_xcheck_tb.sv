// Four-state check that no control output of dme_pim is unknown once both resets have acted.
`timescale 1ns / 1ps

module reset_xcheck_tb #(
    parameter int NUM_LANES = 4
);

    localparam realtime CLK_PERIOD = 9.259;
    localparam realtime CFG_CLK_PERIOD = 40.0;
    localparam realtime CFG_CLK_OFFSET = 3.1;     // keeps the two clocks apart
    localparam realtime CORE_RESET_LENGTH = 240.0; // minimum lengths of the specification
    localparam realtime CFG_RESET_LENGTH = 180.0;
    localparam int SETTLE_CYCLES = 4;             // from the assertion to the first check
    localparam int IDLE_CYCLES = 200;
    localparam int ACK_TIMEOUT_CYCLES = 100;

    // PORTS
    // Data inputs are unknown whenever their valid or request is low.
    logic        clk = 1'b0;
    logic        rst_n;
    logic        smp_valid = 1'b0;
    logic        smp_ready;
    logic [31:0] smp_data = 'x;
    logic [3:0]  smp_stream = 'x;
    logic        smp_sos = 1'bx;
    logic        est_valid = 1'b0;
    logic        est_ready;
    logic [31:0] est_data = 'x;
    logic [3:0]  est_stream = 'x;
    logic [5:0]  est_bin = 'x;
    logic        est_last = 1'bx;
    logic        bin_valid;
    logic        bin_ready = 1'b1;
    logic [23:0] bin_data;
    logic [7:0]  bin_rel;
    logic [3:0]  bin_stream;
    logic [5:0]  bin_index;
    logic        cfg_clk = 1'b0;
    logic        cfg_rst_n;
    logic        cfg_req = 1'b0;
    logic        cfg_we = 1'bx;
    logic [9:0]  cfg_addr = 'x;
    logic [31:0] cfg_wdata = 'x;
    logic        cfg_ack;
    logic [31:0] cfg_rdata;
    logic        scan_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic [7:0]  scan_in = '0;
    logic [7:0]  scan_out;

    // A synthesized netlist has its parameters built in.
`ifdef GATE_LEVEL
    dme_pim dut (
`else
    dme_pim #(
        .NUM_LANES (NUM_LANES)
    ) dut (
`endif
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

    // CLOCKS
    initial $timeformat(-9, 1, " ns", 10);

    always #(CLK_PERIOD / 2) clk = ~clk;

    initial begin
        #(CFG_CLK_OFFSET);
        forever #(CFG_CLK_PERIOD / 2) cfg_clk = ~cfg_clk;
    end

    // CHECKS
    // Each output is sampled just before the rising edge of its own clock.
    bit core_checked = 1'b0;
    bit cfg_checked = 1'b0;
    int errors = 0;
    int core_samples = 0;
    int cfg_samples = 0;

    task automatic report(string what, logic [31:0] value);
        if (errors < 20) begin
            $display("%t: %s is %0h", $realtime, what, value);
        end
        errors++;
    endtask

    always @(negedge clk) begin
        if (core_checked) begin
            core_samples++;
            if ($isunknown(smp_ready)) report("smp_ready", smp_ready);
            if ($isunknown(est_ready)) report("est_ready", est_ready);
            if ($isunknown(bin_valid)) report("bin_valid", bin_valid);
            if (bin_valid === 1'b1 && $isunknown({bin_data, bin_rel, bin_stream, bin_index})) begin
                report("bin_data with bin_valid", bin_data);
            end
        end
    end

    always @(negedge cfg_clk) begin
        if (cfg_checked) begin
            cfg_samples++;
            if ($isunknown(cfg_ack)) report("cfg_ack", cfg_ack);
            if (cfg_ack === 1'b1 && $isunknown(cfg_rdata)) report("cfg_rdata with cfg_ack", cfg_rdata);
        end
    end

    // SEQUENCE
    // Both resets fall together from the unknown start state and are held for
    // their minimum lengths.
    initial begin
        #1;
        $display("before reset: smp_ready %b, est_ready %b, bin_valid %b, cfg_ack %b",
                 smp_ready, est_ready, bin_valid, cfg_ack);
        rst_n = 1'b0;
        cfg_rst_n = 1'b0;
        fork
            begin
                repeat (SETTLE_CYCLES) @(posedge clk);
                core_checked = 1'b1;
            end
            begin
                repeat (SETTLE_CYCLES) @(posedge cfg_clk);
                cfg_checked = 1'b1;
            end
            begin
                #(CFG_RESET_LENGTH);
                cfg_rst_n = 1'b1;
            end
            begin
                #(CORE_RESET_LENGTH);
                rst_n = 1'b1;
            end
        join
        repeat (IDLE_CYCLES) @(posedge clk);

        // One read of ID through the four-phase handshake.
        @(posedge cfg_clk);
        cfg_we <= 1'b0;
        cfg_addr <= 10'h000;
        cfg_req <= 1'b1;
        for (int cycle = 0; cfg_ack !== 1'b1; cycle++) begin
            if (cycle == ACK_TIMEOUT_CYCLES) begin
                report("cfg_ack after the request", cfg_ack);
                break;
            end
            @(posedge cfg_clk);
        end
        cfg_req <= 1'b0;
        cfg_we <= 1'bx;
        cfg_addr <= 'x;
        for (int cycle = 0; cfg_ack !== 1'b0; cycle++) begin
            if (cycle == ACK_TIMEOUT_CYCLES) begin
                report("cfg_ack after the request fell", cfg_ack);
                break;
            end
            @(posedge cfg_clk);
        end
        repeat (IDLE_CYCLES) @(posedge clk);

        // RESULT
        $display("checked %0d core cycles and %0d register port cycles", core_samples, cfg_samples);
        if (errors != 0) begin
            $error("XCHECK FAIL: %0d unknown control or qualified data samples", errors);
        end else begin
            $display("XCHECK PASS");
        end
        $finish;
    end

endmodule
