// Channel estimate port and writes into the estimate bank not read by the lanes.
module est_in (
    input  logic        clk,
    // rst_n also enables the port checks, which hold no logic.
    /* verilator lint_off SYNCASYNCNET */
    input  logic        rst_n,
    /* verilator lint_on SYNCASYNCNET */

    input  logic        est_valid,
    output logic        est_ready,
    input  logic [31:0] est_data,
    input  logic [3:0]  est_stream,
    input  logic [5:0]  est_bin,
    input  logic        est_last,

    output logic        ew_valid,
    output logic        ew_bank,
    output logic        ew_odd,
    output logic [8:0]  ew_addr,
    output logic [31:0] ew_data,
    output logic        est_armed,
    input  logic        est_swap,
    input  logic        est_read_bank
);

    // PORT REGISTER
    // Bank writes are never refused, so the word taken at the port is the
    // write request of the next cycle and no second skid entry is needed.
    // The port takes its ready from a register of its own, and the logic
    // here from an equal copy, so that est_ready reaches its pin through a
    // buffer only: its output budget leaves no time for the load of these
    // enables.
    logic       ready;
    logic       accept;
    logic [3:0] word_stream;
    logic [5:0] word_bin;
    logic       word_last;

    assign accept = est_valid & ready;

    always_ff @(posedge clk) begin
        if (ready) begin
            ew_data     <= est_data;
            word_stream <= est_stream;
            word_bin    <= est_bin;
            word_last   <= est_last;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ew_valid <= 1'b0;
            ew_bank  <= 1'b0;
        end else begin
            ew_valid <= accept;
            if (accept) begin
                ew_bank <= ~est_read_bank;
            end
        end
    end

    assign ew_odd  = word_stream[0];
    assign ew_addr = {word_stream[3:1], word_bin};

    // SET HANDOVER
    // Ready falls on the edge that takes est_last and stays low until the
    // swap, so no word of the next set reaches the bank still being filled.
    logic hold;
    logic hold_next;
    logic swap;

    assign swap      = est_swap & est_armed;
    assign hold_next = (hold | (accept & est_last)) & ~swap;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold      <= 1'b0;
            ready     <= 1'b0;
            est_ready <= 1'b0;
            est_armed <= 1'b0;
        end else begin
            hold      <= hold_next;
            ready     <= ~hold_next;
            est_ready <= ~hold_next;
            if (swap) begin
                est_armed <= 1'b0;
            end else if (ew_valid && word_last) begin
                est_armed <= 1'b1;
            end
        end
    end

    // ASSERTIONS
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(accept && hold))
                else $error("est_in: word taken while a set waits for its swap");
            assert (est_ready == ready)
                else $error("est_in: port ready and its copy differ");
            assert (!(swap && ew_valid))
                else $error("est_in: bank swap with a bank write in flight");
        end
    end

endmodule
