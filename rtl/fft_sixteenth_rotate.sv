// Twiddle multiplier for the FFT stage whose twiddles are sixteenth turns.
module fft_sixteenth_rotate (
    input  logic        clk,
    input  logic [31:0] v,                 // {im, re}, from a register
    input  logic [2:0]  turn,              // twiddle W64^(4 * turn), from a register
    output logic [31:0] y
);

    logic signed [15:0] v_re;
    logic signed [15:0] v_im;

    assign v_re = $signed(v[15:0]);
    assign v_im = $signed(v[31:16]);

    // MAGNITUDES
    // |wr| and |wi| of W64^(4 * turn) are round(16384 cos(k pi / 8)) for
    // k = fold and 4 - fold, with the turn folded into 0..4. wi is never
    // positive and wr is negative for turns 5 to 7.
    logic [2:0] fold;
    logic       wr_negative;

    assign fold        = turn[2] ? 3'd0 - turn : turn;
    assign wr_negative = turn > 3'd4;

    // PRODUCTS
    // The three constant products of each part are formed once and shared
    // by the wr and wi selections.
    logic signed [30:0] re_scaled [5];
    logic signed [30:0] im_scaled [5];

    assign re_scaled[0] = 31'(v_re) <<< 14;
    assign re_scaled[1] = 31'(v_re) * 31'sd15137;
    assign re_scaled[2] = 31'(v_re) * 31'sd11585;
    assign re_scaled[3] = 31'(v_re) * 31'sd6270;
    assign re_scaled[4] = 31'sd0;
    assign im_scaled[0] = 31'(v_im) <<< 14;
    assign im_scaled[1] = 31'(v_im) * 31'sd15137;
    assign im_scaled[2] = 31'(v_im) * 31'sd11585;
    assign im_scaled[3] = 31'(v_im) * 31'sd6270;
    assign im_scaled[4] = 31'sd0;

    logic signed [30:0] re_by_wr;
    logic signed [30:0] re_by_wi;
    logic signed [30:0] im_by_wr;
    logic signed [30:0] im_by_wi;
    logic               negative_delayed;

    always_ff @(posedge clk) begin
        re_by_wr         <= re_scaled[fold];
        re_by_wi         <= re_scaled[3'd4 - fold];
        im_by_wr         <= im_scaled[fold];
        im_by_wi         <= im_scaled[3'd4 - fold];
        negative_delayed <= wr_negative;
    end

    // SUMS, SCALE AND CLAMP
    // re = vr wr - vi wi and im = vr wi + vi wr, with the signs of wr and wi
    // put back here.
    logic signed [31:0] full_re;
    logic signed [31:0] full_im;

    assign full_re = (negative_delayed ? -32'(re_by_wr) : 32'(re_by_wr)) + 32'(im_by_wi);
    assign full_im = (negative_delayed ? -32'(im_by_wr) : 32'(im_by_wr)) - 32'(re_by_wi);

    function automatic logic [15:0] scale_sat16(input logic signed [31:0] full);
        logic signed [17:0] scaled;
        scaled = 18'(full >>> 14);
        if (scaled > 18'sd32767) begin
            return 16'h7fff;
        end
        if (scaled < -18'sd32768) begin
            return 16'h8000;
        end
        return scaled[15:0];
    endfunction

    always_ff @(posedge clk) begin
        y <= {scale_sat16(full_im), scale_sat16(full_re)};
    end

endmodule
