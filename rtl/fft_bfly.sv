// Radix-2 butterfly and delay line of one single-path delay feedback FFT stage.
module fft_bfly #(
    parameter int unsigned HALF         = 32,
    parameter int unsigned LINE_TWIDDLE = 0,     // twiddle register stages inside the delay line
    parameter bit          FORWARD_DIFF = 1'b0,  // differences take their own path, not the delay line
    parameter int unsigned SUM_STAGES   = 2,     // registers from a pair to its sum at y, 2 or 3
    parameter int unsigned TAP_COPIES   = 1      // 1, or 2 to split the multiplier's load
) (
    input  logic                     clk,
    input  logic                     pair,       // x is the second sample of a pair
    input  logic                     rotate,     // multiply the difference leaving now by -j
    input  logic [31:0]              x,
    output logic [32*TAP_COPIES-1:0] tap,        // difference or delay line value to the twiddle multiplier
    input  logic [31:0]              back,       // twiddled value on its way out
    output logic [31:0]              y
);

    // SLICES
    // Every 17-bit sum and difference is added in two 8-bit slices, one per
    // register. A slice word holds, for one part, bits 7..1 of the result,
    // the carry into bit 8 and the two sign-extended high bytes still to be
    // added: {high_b[8:0], high_a[8:0], carry, low[6:0]}. Half the result
    // always fits in 16 bits, so the butterfly needs no clamp.
    function automatic logic [25:0] sum_slice(input logic [15:0] a, input logic [15:0] b);
        logic [7:0] low;
        low = 8'((9'(a[7:0]) + 9'(b[7:0])) >> 1);
        return {b[15], b[15:8], a[15], a[15:8], low};
    endfunction

    function automatic logic [25:0] difference_slice(input logic [15:0] a, input logic [15:0] b);
        logic [7:0] low;
        low = 8'((9'(a[7:0]) + {1'b0, ~b[7:0]} + 9'd1) >> 1);
        return {~b[15], ~b[15:8], a[15], a[15:8], low};
    endfunction

    // A sample that only passes is split so that the high add gives it back.
    function automatic logic [25:0] pass_slice(input logic [15:0] a);
        return {9'd0, a[15:7], 1'b0, a[6:0]};
    endfunction

    function automatic logic [15:0] finish(input logic [25:0] slice);
        return {9'(slice[25:17] + slice[16:8] + 9'(slice[7])), slice[6:0]};
    endfunction

    function automatic logic [31:0] finish_pair(input logic [51:0] slices);
        return {finish(slices[51:26]), finish(slices[25:0])};
    endfunction

    function automatic logic [15:0] negate_sat16(input logic [15:0] value);
        return value == 16'h8000 ? 16'h7fff : 16'(-value);
    endfunction

    // -j (re + j im) = im - j re
    function automatic logic [31:0] rotated(input logic [31:0] value);
        return {negate_sat16(value[15:0]), value[31:16]};
    endfunction

    // DELAY LINE, DIFFERENCES AND SUMS
    logic [51:0] difference_slices;
    logic [51:0] sum_slices;

    if (FORWARD_DIFF) begin : g_forward
        // The delay line holds first samples only, and the difference goes
        // straight to the twiddle multiplier and back to y.
        logic [31:0] line [HALF];

        always_ff @(posedge clk) begin
            line[0] <= x;
            for (int i = 1; i < HALF; i++) begin
                line[i] <= line[i-1];
            end
            difference_slices <= {difference_slice(line[HALF-1][31:16], x[31:16]),
                                  difference_slice(line[HALF-1][15:0], x[15:0])};
            for (int c = 0; c < TAP_COPIES; c++) begin
                tap[32*c +: 32] <= finish_pair(difference_slices);
            end
        end

        // SUMS AND OUTPUT REGISTER
        logic [31:0]           sum_out;
        logic [SUM_STAGES-2:0] pair_delay;

        always_ff @(posedge clk) begin
            sum_slices <= {sum_slice(line[HALF-1][31:16], x[31:16]), sum_slice(line[HALF-1][15:0], x[15:0])};
        end

        if (SUM_STAGES > 2) begin : g_sum_register
            always_ff @(posedge clk) begin
                sum_out    <= finish_pair(sum_slices);
                pair_delay <= {pair_delay[SUM_STAGES-3:0], pair};
            end
        end else begin : g_sum_direct
            assign sum_out = finish_pair(sum_slices);

            always_ff @(posedge clk) begin
                pair_delay <= pair;
            end
        end

        always_ff @(posedge clk) begin
            y <= pair_delay[SUM_STAGES-2] ? sum_out : (rotate ? rotated(back) : back);
        end
    end else begin : g_loop
        // The delay line holds first samples and then the differences, which
        // pass the twiddle multiplier at its end. First samples pass it with
        // W64^0, which gives them back unchanged.
        localparam int unsigned LINE = HALF - 1 - LINE_TWIDDLE;

        logic [31:0] line [LINE];

        always_ff @(posedge clk) begin
            if (pair) begin
                difference_slices <= {difference_slice(back[31:16], x[31:16]),
                                      difference_slice(back[15:0], x[15:0])};
            end else begin
                difference_slices <= {pass_slice(x[31:16]), pass_slice(x[15:0])};
            end
            line[0] <= finish_pair(difference_slices);
            for (int i = 1; i < LINE; i++) begin
                line[i] <= line[i-1];
            end
        end

        // A copy of the last line register splits its load between the two
        // halves of the twiddle multiplier.
        if (TAP_COPIES > 1) begin : g_copy
            logic [31:0] copy;

            if (LINE > 1) begin : g_from_line
                always_ff @(posedge clk) begin
                    copy <= line[LINE-2];
                end
            end else begin : g_from_slices
                always_ff @(posedge clk) begin
                    copy <= finish_pair(difference_slices);
                end
            end

            assign tap = {copy, line[LINE-1]};
        end else begin : g_single
            assign tap = line[LINE-1];
        end

        // Between pairs the sum registers carry the difference that leaves
        // the line, so that y needs no select after its adders.
        logic [31:0] leaving;

        assign leaving = rotate ? rotated(back) : back;

        always_ff @(posedge clk) begin
            if (pair) begin
                sum_slices <= {sum_slice(back[31:16], x[31:16]), sum_slice(back[15:0], x[15:0])};
            end else begin
                sum_slices <= {pass_slice(leaving[31:16]), pass_slice(leaving[15:0])};
            end
            y <= finish_pair(sum_slices);
        end
    end

endmodule
