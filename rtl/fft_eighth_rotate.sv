// Twiddle multiplier for the FFT stage whose twiddles are eighth turns.
module fft_eighth_rotate (
    input  logic        clk,
    input  logic [31:0] v,                 // {im, re}, from a register
    input  logic [1:0]  turn,              // twiddle W64^(8 * turn), from a register
    output logic [31:0] y
);

    // 11585 is round(16384 cos(pi/4)), the magnitude of both parts of W64^8
    // and W64^24.
    localparam logic signed [29:0] DIAGONAL = 30'sd11585;

    logic signed [15:0] v_re;
    logic signed [15:0] v_im;

    assign v_re = $signed(v[15:0]);
    assign v_im = $signed(v[31:16]);

    // PRODUCTS
    logic signed [29:0] re_scaled;
    logic signed [29:0] im_scaled;
    logic signed [15:0] re_delayed;
    logic signed [15:0] im_delayed;
    logic [1:0]         turn_delayed;

    always_ff @(posedge clk) begin
        re_scaled    <= 30'(v_re) * DIAGONAL;
        im_scaled    <= 30'(v_im) * DIAGONAL;
        re_delayed   <= v_re;
        im_delayed   <= v_im;
        turn_delayed <= turn;
    end

    // SUMS, SCALE AND CLAMP
    // W64^8 = (11585, -11585) and W64^24 = (-11585, -11585), so every product
    // is one of these sums. The negated sum is formed before the shift because
    // the shift rounds towards minus infinity.
    logic signed [30:0] sum_pos;
    logic signed [30:0] sum_neg;
    logic signed [30:0] diff;

    assign sum_pos = 31'(re_scaled) + 31'(im_scaled);
    assign sum_neg = -31'(re_scaled) - 31'(im_scaled);
    assign diff    = 31'(im_scaled) - 31'(re_scaled);

    function automatic logic [15:0] scale_sat16(input logic signed [30:0] full);
        logic signed [16:0] scaled;
        scaled = 17'(full >>> 14);
        if (scaled > 17'sd32767) begin
            return 16'h7fff;
        end
        if (scaled < -17'sd32768) begin
            return 16'h8000;
        end
        return scaled[15:0];
    endfunction

    function automatic logic [15:0] negate_sat16(input logic signed [15:0] value);
        if (value == -16'sd32768) begin
            return 16'h7fff;
        end
        return 16'(-value);
    endfunction

    always_ff @(posedge clk) begin
        case (turn_delayed)
            2'd0: y <= {im_delayed, re_delayed};
            2'd1: y <= {scale_sat16(diff), scale_sat16(sum_pos)};
            2'd2: y <= {negate_sat16(re_delayed), im_delayed};
            default: y <= {scale_sat16(sum_neg), scale_sat16(diff)};
        endcase
    end

endmodule
