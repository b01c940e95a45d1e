// Twiddle multiplier of one FFT stage, pipelined over two register stages.
module fft_cmul (
    input  logic        clk,
    input  logic [31:0] v,                 // {im, re}, from a register
    input  logic [31:0] w,                 // {wi, wr} in Q2.14, from a register
    output logic [31:0] y
);

    logic signed [15:0] v_re;
    logic signed [15:0] v_im;
    logic signed [8:0]  wr_low;
    logic signed [8:0]  wi_low;
    logic signed [7:0]  wr_high;
    logic signed [7:0]  wi_high;

    assign v_re    = $signed(v[15:0]);
    assign v_im    = $signed(v[31:16]);
    assign wr_low  = $signed({1'b0, w[7:0]});
    assign wi_low  = $signed({1'b0, w[23:16]});
    assign wr_high = $signed(w[15:8]);
    assign wi_high = $signed(w[31:24]);

    // PARTIAL PRODUCTS
    // Each twiddle is split into a signed high byte and an unsigned low byte,
    // so that the first stage holds only 16 x 9 bit products and the second
    // stage only their sum.
    logic signed [24:0] rr_low;
    logic signed [24:0] ii_low;
    logic signed [24:0] ri_low;
    logic signed [24:0] ir_low;
    logic signed [23:0] rr_high;
    logic signed [23:0] ii_high;
    logic signed [23:0] ri_high;
    logic signed [23:0] ir_high;

    always_ff @(posedge clk) begin
        rr_low  <= 25'(v_re) * 25'(wr_low);
        ii_low  <= 25'(v_im) * 25'(wi_low);
        ri_low  <= 25'(v_re) * 25'(wi_low);
        ir_low  <= 25'(v_im) * 25'(wr_low);
        rr_high <= 24'(v_re) * 24'(wr_high);
        ii_high <= 24'(v_im) * 24'(wi_high);
        ri_high <= 24'(v_re) * 24'(wi_high);
        ir_high <= 24'(v_im) * 24'(wr_high);
    end

    // SUM, SCALE AND CLAMP
    logic signed [32:0] full_re;
    logic signed [32:0] full_im;

    assign full_re = ((33'(rr_high) - 33'(ii_high)) <<< 8) + 33'(rr_low) - 33'(ii_low);
    assign full_im = ((33'(ri_high) + 33'(ir_high)) <<< 8) + 33'(ri_low) + 33'(ir_low);

    function automatic logic [15:0] scale_sat16(input logic signed [32:0] full);
        logic signed [18:0] scaled;
        scaled = 19'(full >>> 14);
        if (scaled > 19'sd32767) begin
            return 16'h7fff;
        end
        if (scaled < -19'sd32768) begin
            return 16'h8000;
        end
        return scaled[15:0];
    endfunction

    always_ff @(posedge clk) begin
        y <= {scale_sat16(full_im), scale_sat16(full_re)};
    end

endmodule
