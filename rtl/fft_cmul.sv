// Twiddle multiplier of an FFT stage, six register stages long, placed inside the stage's delay line.
module fft_cmul (
    input  logic        clk,
    input  logic [63:0] v,                 // {copy for the imaginary part, copy for the real part}, each {im, re}
    input  logic [31:0] w,                 // {wi, wr} in Q2.14, one cycle ahead of v
    output logic [31:0] y
);

    // Every sum of two products fits in 31 bits, because |w| is at most 2^14.
    localparam int unsigned WIDTH = 31;

    // BOOTH DIGITS
    // Radix-4 digits of a twiddle part as {negative, double, single}, eight
    // bits each. The digits of -wi are those of wi with the sign turned,
    // which also holds for the zero digits.
    function automatic logic [23:0] booth_digits(input logic [15:0] value);
        logic [16:0] bits;
        logic [7:0]  single;
        logic [7:0]  double;
        logic [7:0]  negative;
        bits = {value, 1'b0};
        for (int i = 0; i < 8; i++) begin
            single[i]   = bits[2*i+1] ^ bits[2*i];
            double[i]   = (bits[2*i+2] & ~bits[2*i+1] & ~bits[2*i]) | (~bits[2*i+2] & bits[2*i+1] & bits[2*i]);
            negative[i] = bits[2*i+2];
        end
        return {negative, double, single};
    endfunction

    // Row i holds digit i times the operand, an 18-bit value, shifted by 2i.
    // A negative digit is added as the complement, and its missing one goes
    // into bit 2i of the next row, which the shift leaves free. The sign bit
    // of each row is turned, which adds 2^17 and saves the sign extension,
    // and SIGN_OFFSET takes the sixteen offsets back.
    localparam logic [WIDTH-1:0] SIGN_OFFSET = WIDTH'(-(64'sd21845 <<< 18));   // -2 * (2^17 + 2^19 + .. + 2^31)

    function automatic logic [WIDTH-1:0] booth_row(input logic [15:0] value, input logic [23:0] digits,
                                                   input int unsigned i);
        logic [17:0]      magnitude;
        logic [17:0]      term;
        logic [WIDTH-1:0] row;
        if (digits[8+i]) begin
            magnitude = 18'($signed(value)) << 1;
        end else if (digits[i]) begin
            magnitude = 18'($signed(value));
        end else begin
            magnitude = '0;
        end
        term = digits[16+i] ? ~magnitude : magnitude;
        row  = WIDTH'({~term[17], term[16:0]}) << (2 * i);
        if (i > 0) begin
            row[2*i-2] = digits[16+i-1];
        end
        return row;
    endfunction

    // Full adders on every bit: three rows in, a sum row and a carry row out.
    function automatic logic [2*WIDTH-1:0] compress(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b,
                                                   input logic [WIDTH-1:0] c);
        logic [WIDTH-1:0] carry;
        carry = ((a & b) | (a & c) | (b & c)) << 1;
        return {carry, a ^ b ^ c};
    endfunction

    function automatic logic [15:0] sat16(input logic [16:0] scaled);
        if (scaled[16] != scaled[15]) begin
            return scaled[16] ? 16'h8000 : 16'h7fff;
        end
        return scaled[15:0];
    endfunction

    logic [15:0] result [2];

    assign y = {result[1], result[0]};

    // re = vr wr + vi (-wi) and im = vr wi + vi wr, each from its own copy of v.
    for (genvar part = 0; part < 2; part++) begin : g_part
        logic [15:0] v_re;
        logic [15:0] v_im;

        assign v_re = v[32*part +: 16];
        assign v_im = v[32*part+16 +: 16];

        // DIGITS
        logic [23:0] re_digits;            // digits that multiply v_re
        logic [23:0] im_digits;            // digits that multiply v_im

        always_ff @(posedge clk) begin
            if (part == 0) begin
                re_digits <= booth_digits(w[15:0]);
                im_digits <= booth_digits(w[31:16]) ^ {8'hff, 16'h0000};
            end else begin
                re_digits <= booth_digits(w[31:16]);
                im_digits <= booth_digits(w[15:0]);
            end
        end

        // ROWS AND THREE LEVELS OF ADDERS
        logic [WIDTH-1:0] rows [17];
        logic [WIDTH-1:0] level1 [12];
        logic [WIDTH-1:0] level2 [8];
        logic [WIDTH-1:0] level3 [6];

        always_comb begin
            for (int i = 0; i < 8; i++) begin
                rows[i]     = booth_row(v_re, re_digits, i);
                rows[8 + i] = booth_row(v_im, im_digits, i);
            end
            // Missing ones of both top digits, at weight 2^14
            rows[16]     = SIGN_OFFSET;
            rows[16][14] = re_digits[23] ^ im_digits[23];
            rows[16][15] = re_digits[23] & im_digits[23];

            for (int g = 0; g < 5; g++) begin
                {level1[2*g+1], level1[2*g]} = compress(rows[3*g], rows[3*g+1], rows[3*g+2]);
            end
            level1[10] = rows[15];
            level1[11] = rows[16];

            for (int g = 0; g < 4; g++) begin
                {level2[2*g+1], level2[2*g]} = compress(level1[3*g], level1[3*g+1], level1[3*g+2]);
            end

            for (int g = 0; g < 2; g++) begin
                {level3[2*g+1], level3[2*g]} = compress(level2[3*g], level2[3*g+1], level2[3*g+2]);
            end
            level3[4] = level2[6];
            level3[5] = level2[7];
        end

        logic [WIDTH-1:0] six_rows [6];

        always_ff @(posedge clk) begin
            six_rows <= level3;
        end

        // LAST THREE LEVELS
        logic [WIDTH-1:0] level4 [4];
        logic [WIDTH-1:0] level5 [3];
        logic [WIDTH-1:0] pair_sum;
        logic [WIDTH-1:0] pair_carry;

        always_comb begin
            for (int g = 0; g < 2; g++) begin
                {level4[2*g+1], level4[2*g]} = compress(six_rows[3*g], six_rows[3*g+1], six_rows[3*g+2]);
            end
            {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);
            level5[2] = level4[3];
        end

        always_ff @(posedge clk) begin
            {pair_carry, pair_sum} <= compress(level5[0], level5[1], level5[2]);
        end

        // CARRY PROPAGATION
        // Eight bits a stage. Bits 0 to 13 give only their carry, since the
        // result is the sum shifted right by 14.
        logic [22:0] upper_sum;
        logic [22:0] upper_carry;
        logic        carry8;
        logic [14:0] middle_sum;
        logic [14:0] middle_carry;
        logic        carry16;
        logic [1:0]  bits_15_14;
        logic [6:0]  top_sum;
        logic [6:0]  top_carry;
        logic        carry24;
        logic [9:0]  bits_23_14;

        always_ff @(posedge clk) begin
            carry8      <= 1'((9'(pair_sum[7:0]) + 9'(pair_carry[7:0])) >> 8);
            upper_sum   <= pair_sum[30:8];
            upper_carry <= pair_carry[30:8];

            {carry16, bits_15_14} <= 3'((9'(upper_sum[7:0]) + 9'(upper_carry[7:0]) + 9'(carry8)) >> 6);
            middle_sum            <= upper_sum[22:8];
            middle_carry          <= upper_carry[22:8];

            {carry24, bits_23_14[9:2]} <= 9'(middle_sum[7:0]) + 9'(middle_carry[7:0]) + 9'(carry16);
            bits_23_14[1:0]            <= bits_15_14;
            top_sum                    <= middle_sum[14:8];
            top_carry                  <= middle_carry[14:8];

            result[part] <= sat16({7'(top_sum + top_carry + 7'(carry24)), bits_23_14});
        end
    end

endmodule
