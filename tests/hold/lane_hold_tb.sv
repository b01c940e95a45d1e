`timescale 1ns / 1ps

module lane_hold_tb;

    dme_pim_tb bench ();

    localparam int MAX_REPORTS = 10;

    // SEQUENCER PHASE
    // Passes count from 1, so pass 5 is the output pass.
    function automatic string phase_name();
        int pass;
        int step;
        pass = int'(bench.dut.u_lane_sched.u_seq.pass) + 1;
        step = int'(bench.dut.u_lane_sched.u_seq.step);
        case (int'(bench.dut.u_lane_sched.u_seq.state))
            0: return "idle";
            1: return $sformatf("pass %0d step %0d", pass, step);
            2: return $sformatf("gap before pass %0d", pass);
            default: return "tail";
        endcase
    endfunction

    // HOLD WATCH
    // The broadcast gain and the lanes' decision operands load only while run
    // is high. At a held edge the gain of the sequencer's current command must
    // equal the one on the command bus, and no lane may have a decision or
    // normalization operand to load, so that their run enables change nothing.
    int holds = 0;
    int held_edges = 0;
    int gain_waiting = 0;
    int operand_waiting = 0;
    int hold_starts [string];
    logic run_before = 1'b1;

    function automatic int lane_operands();
        int count;
        count = 0;
        count += int'(bench.dut.g_lane[0].u_bin_lane.dec_in_valid || bench.dut.g_lane[0].u_bin_lane.norm_select[0]
                      || bench.dut.g_lane[0].u_bin_lane.norm_select[1]);
        count += int'(bench.dut.g_lane[1].u_bin_lane.dec_in_valid || bench.dut.g_lane[1].u_bin_lane.norm_select[0]
                      || bench.dut.g_lane[1].u_bin_lane.norm_select[1]);
        count += int'(bench.dut.g_lane[2].u_bin_lane.dec_in_valid || bench.dut.g_lane[2].u_bin_lane.norm_select[0]
                      || bench.dut.g_lane[2].u_bin_lane.norm_select[1]);
        count += int'(bench.dut.g_lane[3].u_bin_lane.dec_in_valid || bench.dut.g_lane[3].u_bin_lane.norm_select[0]
                      || bench.dut.g_lane[3].u_bin_lane.norm_select[1]);
        return count;
    endfunction

    always @(posedge bench.clk) begin
        string phase;
        int lanes;
        phase = phase_name();
        if (bench.judge_core && bench.rst_n && bench.dut.run === 1'b0) begin
            held_edges++;
            if (run_before) begin
                holds++;
                if (hold_starts.exists(phase)) begin
                    hold_starts[phase]++;
                end else begin
                    hold_starts[phase] = 1;
                end
            end
            if (bench.dut.u_lane_sched.u_seq.gain_value !== bench.dut.u_lane_sched.cmd_gain) begin
                gain_waiting++;
                if (gain_waiting + operand_waiting <= MAX_REPORTS) begin
                    $error("HOLD at cycle %0d, sequencer in %s: gain %04h waits while the command bus holds %04h",
                           bench.cycle, phase, bench.dut.u_lane_sched.u_seq.gain_value,
                           bench.dut.u_lane_sched.cmd_gain);
                end
            end
            lanes = lane_operands();
            if (lanes > 0) begin
                operand_waiting++;
                if (gain_waiting + operand_waiting <= MAX_REPORTS) begin
                    $error("HOLD at cycle %0d, sequencer in %s: %0d lanes have a decision or normalization operand waiting",
                           bench.cycle, phase, lanes);
                end
            end
        end
        run_before = bench.dut.run === 1'b1;
    end

    final begin
        foreach (hold_starts[phase]) begin
            $display("holds begun in %s: %0d", phase, hold_starts[phase]);
        end
        $display("%0d holds, %0d held edges, %0d with a new gain waiting, %0d with lane operands waiting",
                 holds, held_edges, gain_waiting, operand_waiting);
        if (holds == 0) begin
            $display("HOLD FAIL: the run held the lanes at no edge");
        end else if (gain_waiting + operand_waiting > 0) begin
            $display("HOLD FAIL: a hold began with a new value waiting");
        end else begin
            $display("HOLD PASS");
        end
    end

endmodule
