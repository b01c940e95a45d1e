`timescale 1ns / 1ps

module fill_history_check (
    input logic gclk,
    input logic run,
    input logic rst_n,
    input logic fill_start,
    input logic fill_end
);

    // LOOP FILL WITHOUT A RESET OF ITS HISTORY
    /* verilator lint_off TICKCOUNT */
    a_fill_history: assert property (@(posedge gclk iff run)
        rst_n && $past(fill_start, 12) |-> (fill_end
            || $past(fill_end, 1) || $past(fill_end, 2) || $past(fill_end, 3)
            || $past(fill_end, 4) || $past(fill_end, 5) || $past(fill_end, 6)
            || $past(fill_end, 7) || $past(fill_end, 8) || $past(fill_end, 9)
            || $past(fill_end, 10) || $past(fill_end, 11)));
    /* verilator lint_on TICKCOUNT */

endmodule

bind bin_lane fill_history_check u_fill_history (.*);
