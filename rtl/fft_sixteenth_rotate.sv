// Twiddle multiplier for the FFT stage whose twiddles are sixteenth turns.
module fft_sixteenth_rotate (
    input  logic        clk,
    input  logic [63:0] v,                 // {copy for the imaginary part, copy for the real part}, each {im, re}
    input  logic [2:0]  turn,              // twiddle W64^(4 * turn), one cycle ahead of v
    output logic [31:0] y
);

    logic [31:0] twiddle;

    fft_twiddle_rom u_twiddle (
        .index ({turn, 2'b00}),
        .w     (twiddle)
    );

    fft_cmul u_cmul (
        .clk (clk),
        .v   (v),
        .w   (twiddle),
        .y   (y)
    );

endmodule
