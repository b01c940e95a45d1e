// Radix-2 butterfly of one single-path delay feedback FFT stage.
module fft_bfly #(
    parameter int unsigned HALF = 32
) (
    input  logic        clk,
    input  logic        second_half,       // pair the input with the delay line
    input  logic        rotate,            // multiply the delay line output by -j
    input  logic [31:0] x,
    output logic [31:0] y
);

    logic [31:0] line [HALF];
    logic [31:0] line_in;
    logic [31:0] line_out;
    logic [31:0] y_next;

    assign line_out = line[HALF-1];

    // SUM AND DIFFERENCE
    // Half the sum or difference of two 16-bit values fits in 16 bits, so
    // the butterfly needs no clamp.
    logic signed [16:0] sum_re;
    logic signed [16:0] sum_im;
    logic signed [16:0] diff_re;
    logic signed [16:0] diff_im;

    assign sum_re  = 17'($signed(line_out[15:0])) + 17'($signed(x[15:0]));
    assign sum_im  = 17'($signed(line_out[31:16])) + 17'($signed(x[31:16]));
    assign diff_re = 17'($signed(line_out[15:0])) - 17'($signed(x[15:0]));
    assign diff_im = 17'($signed(line_out[31:16])) - 17'($signed(x[31:16]));

    // ROTATION
    // Rotating the stored difference on its way out keeps the rotation off
    // the adder path and costs no register.
    logic [15:0] negated_re;
    logic [31:0] rotated;

    assign negated_re = line_out[15:0] == 16'h8000 ? 16'h7fff : 16'(-line_out[15:0]);
    assign rotated    = {negated_re, line_out[31:16]};

    // FEEDBACK SELECT
    always_comb begin
        if (second_half) begin
            y_next  = {16'(sum_im >>> 1), 16'(sum_re >>> 1)};
            line_in = {16'(diff_im >>> 1), 16'(diff_re >>> 1)};
        end else if (rotate) begin
            y_next  = rotated;
            line_in = x;
        end else begin
            y_next  = line_out;
            line_in = x;
        end
    end

    // DELAY LINE AND OUTPUT REGISTER
    always_ff @(posedge clk) begin
        y       <= y_next;
        line[0] <= line_in;
        for (int i = 1; i < HALF; i++) begin
            line[i] <= line[i-1];
        end
    end

endmodule
