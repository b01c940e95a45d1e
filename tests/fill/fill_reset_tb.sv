`timescale 1ns / 1ps

module fill_reset_tb;

    dme_pim_tb bench ();

    // The reset falls on this enabled lane edge after the last projection sum
    // of pass 4, in the fill before round 0's output pass.
    localparam int RESET_EDGE = 6;
    localparam int FILL_EDGES = 12;

    // FILL WATCH
    // Lane 0 stands for all, since the lanes run in lockstep.
    int sums = 0;
    int edges = -1;
    int request_edge = -1;

    always @(posedge bench.dut.g_lane[0].u_bin_lane.gclk) begin
        if (bench.judge_core && bench.rst_n && bench.dut.run === 1'b1 && !bench.fill_reset_request) begin
            if (edges >= 0) begin
                edges++;
            end
            if (bench.dut.g_lane[0].u_bin_lane.fill_start === 1'b1) begin
                sums++;
                if (sums == 4) begin
                    edges = 0;
                end
            end
            if (edges == RESET_EDGE) begin
                request_edge = edges;
                bench.fill_reset_request = 1'b1;
            end
        end
    end

    // The reset must fall inside the fill, with the next pass's first decision
    // still to come in every lane.
    int reset_edges = -1;
    bit decided = 1'b0;

    always @(posedge bench.dut.g_lane[0].u_bin_lane.gclk) begin
        if (edges >= 0 && reset_edges < 0 && bench.rst_n && bench.dut.g_lane[0].u_bin_lane.fill_end === 1'b1) begin
            decided = 1'b1;
        end
    end

    always @(negedge bench.rst_n) begin
        if (bench.fill_reset_request && reset_edges < 0) begin
            reset_edges = edges;
            $display("FILL core reset at %.3f ns, %0d enabled lane edges after the last projection sum of pass 4%s",
                     $realtime, edges, decided ? ", after the first decision" : "");
        end
    end

    initial begin
        $display("FILL %0d lanes", bench.dut.NUM_LANES);
    end

    final begin
        if (reset_edges < 1 || reset_edges >= FILL_EDGES || decided) begin
            $display("FILL FAIL: the core reset did not fall inside the loop fill");
        end else begin
            $display("FILL PASS");
        end
    end

endmodule
