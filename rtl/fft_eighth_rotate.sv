// Twiddle multiplier for the FFT stage whose twiddles are eighth turns.
module fft_eighth_rotate (
    input  logic        clk,
    input  logic [63:0] v,                 // {copy for the imaginary part, copy for the real part}, each {im, re}
    input  logic [1:0]  turn,              // twiddle W64^(8 * turn), one cycle ahead of v
    output logic [31:0] y                  // four cycles after v, from the last carry stage
);

    localparam int unsigned WIDTH = 31;

    // 11585 = round(16384 cos(pi/4)) = 2^13 + 2^11 + 2^10 + 2^8 + 2^6 + 2^0.
    // The six rows of a diagonal factor sit at these shifts, and a factor of
    // 16384 uses the first row alone at shift 14.
    localparam int unsigned DIAGONAL_SHIFT [6] = '{13, 11, 10, 8, 6, 0};

    // FACTORS
    // W64^0 = (16384, 0), W64^8 = (11585, -11585), W64^16 = (0, -16384) and
    // W64^24 = (-11585, -11585) give re = vr wr - vi wi and im = vr wi + vi wr
    // with these factors of vr and vi:
    //   turn 0: re = 16384 vr,            im = 16384 vi
    //   turn 1: re = 11585 vr + 11585 vi, im = -11585 vr + 11585 vi
    //   turn 2: re = 16384 vi,            im = -16384 vr
    //   turn 3: re = -11585 vr + 11585 vi, im = -11585 vr - 11585 vi
    function automatic logic [1:0] used(input logic [1:0] turn_value, input int unsigned part);
        if (part == 0) begin
            return {turn_value != 2'd0, turn_value != 2'd2};
        end
        return {turn_value != 2'd2, turn_value != 2'd0};
    endfunction

    function automatic logic [1:0] negative(input logic [1:0] turn_value, input int unsigned part);
        if (part == 0) begin
            return {1'b0, turn_value == 2'd3};
        end
        return {turn_value == 2'd3, 1'b1};
    endfunction

    // CORRECTION ROW
    // A row holds its operand with the sign bit turned, which is the operand
    // plus 2^15 and needs no sign extension. A negative factor complements
    // its operand, which misses a one at every shift. The constant row takes
    // back both, as a table by turn that is worked out at elaboration.
    function automatic logic [WIDTH-1:0] correction(input logic [1:0] turn_value, input int unsigned part);
        logic [1:0]  factor_used;
        logic [1:0]  factor_negative;
        longint      factor;
        longint      total;
        factor_used     = used(turn_value, part);
        factor_negative = negative(turn_value, part);
        factor          = turn_value[0] ? 64'sd11585 : 64'sd16384;
        total           = 0;
        for (int operand = 0; operand < 2; operand++) begin
            if (factor_used[operand]) begin
                total = total + factor * (longint'(factor_negative[operand]) - 64'sd32768);
            end
        end
        return WIDTH'(total);
    endfunction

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

    for (genvar part = 0; part < 2; part++) begin : g_part
        logic [15:0] v_re;
        logic [15:0] v_im;

        assign v_re = v[32*part +: 16];
        assign v_im = v[32*part+16 +: 16];

        localparam logic [WIDTH-1:0] CORRECTION [4] = '{correction(2'd0, part), correction(2'd1, part),
                                                       correction(2'd2, part), correction(2'd3, part)};

        // ROW CONTROLS
        // Each row has its own registered enable, so that no control has to
        // reach every bit of the twelve rows.
        logic [1:0] turn_registered;
        logic [1:0] invert;                // {vi, vr}
        logic [5:0] re_enable;             // by row
        logic [5:0] im_enable;
        logic [1:0] to_shift14;            // {vi, vr} first row at shift 14
        logic [1:0] used_next;

        assign used_next = used(turn, part);

        always_ff @(posedge clk) begin
            turn_registered <= turn;
            invert          <= negative(turn, part);
            re_enable       <= {{5{used_next[0] & turn[0]}}, used_next[0]};
            im_enable       <= {{5{used_next[1] & turn[0]}}, used_next[1]};
            to_shift14      <= {2{~turn[0]}};
        end

        // ROWS AND FIVE LEVELS OF ADDERS
        logic [15:0]      re_biased;
        logic [15:0]      im_biased;
        logic [WIDTH-1:0] rows [13];
        logic [WIDTH-1:0] level1 [9];
        logic [WIDTH-1:0] level2 [6];
        logic [WIDTH-1:0] level3 [4];
        logic [WIDTH-1:0] level4 [3];
        logic [WIDTH-1:0] level5 [2];

        always_comb begin
            re_biased = v_re ^ {~invert[0], {15{invert[0]}}};
            im_biased = v_im ^ {~invert[1], {15{invert[1]}}};

            rows[0] = WIDTH'(re_biased & {16{re_enable[0]}}) << (to_shift14[0] ? 14 : 13);
            rows[6] = WIDTH'(im_biased & {16{im_enable[0]}}) << (to_shift14[1] ? 14 : 13);
            for (int slot = 1; slot < 6; slot++) begin
                rows[slot]     = WIDTH'(re_biased & {16{re_enable[slot]}}) << DIAGONAL_SHIFT[slot];
                rows[6 + slot] = WIDTH'(im_biased & {16{im_enable[slot]}}) << DIAGONAL_SHIFT[slot];
            end
            rows[12] = CORRECTION[turn_registered];

            for (int g = 0; g < 4; g++) begin
                {level1[2*g+1], level1[2*g]} = compress(rows[3*g], rows[3*g+1], rows[3*g+2]);
            end
            level1[8] = rows[12];

            for (int g = 0; g < 3; g++) begin
                {level2[2*g+1], level2[2*g]} = compress(level1[3*g], level1[3*g+1], level1[3*g+2]);
            end

            for (int g = 0; g < 2; g++) begin
                {level3[2*g+1], level3[2*g]} = compress(level2[3*g], level2[3*g+1], level2[3*g+2]);
            end

            {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
            level4[2] = level3[3];

            {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);
        end

        logic [WIDTH-1:0] pair_sum;
        logic [WIDTH-1:0] pair_carry;

        always_ff @(posedge clk) begin
            pair_sum   <= level5[0];
            pair_carry <= level5[1];
        end

        // CARRY PROPAGATION
        // Eight bits a stage, the last one after the output register's input,
        // with bits 0 to 13 giving only their carry.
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
        end

        assign y[16*part +: 16] = sat16({7'(top_sum + top_carry + 7'(carry24)), bits_23_14});
    end

endmodule
