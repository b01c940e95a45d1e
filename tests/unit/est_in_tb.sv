// Self-checking unit testbench of est_in against a stand-in for the bank swap.
`timescale 1ns/1ps
module est_in_tb;
    logic clk = 0;
    logic rst_n = 0;
    always #4.6 clk = ~clk;

    logic        est_valid = 0;
    logic        est_ready;
    logic [31:0] est_data = 0;
    logic [3:0]  est_stream = 0;
    logic [5:0]  est_bin = 0;
    logic        est_last = 0;
    logic        ew_valid;
    logic        ew_bank;
    logic        ew_odd;
    logic [8:0]  ew_addr;
    logic [31:0] ew_data;
    logic        est_armed;
    logic        est_swap = 0;
    logic        est_read_bank = 0;

    est_in dut (.*);

    logic [31:0] bank_mem [2][2][512];
    int errors = 0;
    int sets_sent = 0;
    int swaps = 0;
    int words_after_last = 0;
    logic waiting = 0;
    int current_set = 0;
    int read_set = -1;

    // bank writes
    always @(posedge clk) begin
        if (ew_valid) begin
            if (ew_bank == est_read_bank) begin
                errors++;
                $display("ERROR write into the bank read by the lanes");
            end
            bank_mem[ew_bank][ew_odd][ew_addr] <= ew_data;
        end
    end

    // lane symbol starts at random times; swap when armed
    always @(posedge clk) begin
        est_swap <= 0;
        if (rst_n && $urandom % 700 == 0 && est_armed && !est_swap) begin
            est_swap <= 1;
        end
        if (est_swap) begin
            est_read_bank <= ~est_read_bank;
            swaps++;
            read_set = read_set + 1;
            // the bank now read must hold exactly the set just closed
            for (int s = 0; s < 16; s++)
                for (int b = 0; b < 64; b++)
                    if (bank_mem[~est_read_bank][s % 2][(s / 2) * 64 + b] !== {read_set[7:0], 4'(s), 6'(b), 14'h1234}) begin
                        errors++;
                        if (errors < 5) $display("ERROR set %0d stream %0d bin %0d: %h", read_set, s, b,
                                                 bank_mem[~est_read_bank][s % 2][(s / 2) * 64 + b]);
                    end
        end
    end

    // ready must stay low from the last word to the swap
    always @(posedge clk) begin
        if (est_valid && est_ready && est_last) waiting <= 1;
        else if (est_swap) waiting <= 0;
        if (waiting && est_ready && !est_swap) begin
            errors++;
            $display("ERROR ready high before the swap");
        end
    end

    initial begin
        int order [1024];
        repeat (4) @(posedge clk);
        rst_n = 1;
        for (int set = 0; set < 6; set++) begin
            for (int k = 0; k < 1024; k++) order[k] = k;
            order.shuffle();
            for (int k = 0; k < 1024; k++) begin
                if ($urandom % 4 == 0) repeat ($urandom % 3) @(posedge clk);
                est_valid <= 1;
                est_stream <= order[k] / 64;
                est_bin <= order[k] % 64;
                est_data <= {set[7:0], 4'(order[k] / 64), 6'(order[k] % 64), 14'h1234};
                est_last <= (k == 1023);
                @(posedge clk);
                while (!est_ready) @(posedge clk);
                est_valid <= 0;
                est_last <= 0;
            end
            sets_sent++;
        end
        while (swaps < 6) @(posedge clk);
        repeat (5) @(posedge clk);
        if (errors == 0) $display("PASS est_in: %0d sets, %0d swaps", sets_sent, swaps);
        else $error("FAIL est_in: %0d errors", errors);
        $finish;
    end
endmodule
