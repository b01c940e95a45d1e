// Bin lane: decisions, projections and interference subtraction for one stream at a time.
module bin_lane (
    input  logic        clk,
    // rst_n also enables the schedule checks, which hold no logic.
    /* verilator lint_off SYNCASYNCNET */
    input  logic        rst_n,
    /* verilator lint_on SYNCASYNCNET */
    input  logic        test_en,         // opens the clock gate in scan shift
    input  logic        active,          // lane holds a stream
    input  logic        run,             // pipeline enable, low while the output queue is full

    input  logic        pair_load,
    input  logic [2:0]  pair_index,
    input  logic [9:0]  pair_data,       // {in2, in1, mode, position mod 128}

    input  logic        yh_load,
    input  logic [31:0] y_word,
    input  logic [31:0] h_word,

    input  logic        cmd_valid,
    input  logic        cmd_proj,
    input  logic [2:0]  cmd_pair,
    input  logic        cmd_first,       // bin 0
    input  logic        cmd_last,        // bin 63
    input  logic [5:0]  cmd_bin,
    input  logic [15:0] cmd_gain,        // G[cmd_bin]

    input  logic        dec_valid,
    input  logic        dec_sub,
    input  logic        dec_out,
    input  logic        dec_null,

    input  logic [15:0] norm_x,
    input  logic [15:0] norm_y,
    input  logic [15:0] norm_1,
    input  logic [4:0]  proj_shift,
    input  logic [4:0]  rel_shift,

    output logic        out_valid,
    output logic [31:0] out_word
);

    typedef struct packed {
        logic       valid;
        logic       proj;
        logic [2:0] pair;
        logic       first;
        logic       last;
    } op_tag_t;

    typedef struct packed {
        logic       valid;
        logic       norm;
        logic       out;
        logic       null_bin;
        logic [2:0] pair;
    } dec_tag_t;

    // PAIR FIELD SELECT
    // Pair indices run 0 to 5; the default keeps unused codes from reading
    // past the arrays.
    function automatic logic pair_flag(input logic flags [6], input logic [2:0] index);
        case (index)
            3'd0:    return flags[0];
            3'd1:    return flags[1];
            3'd2:    return flags[2];
            3'd3:    return flags[3];
            3'd4:    return flags[4];
            default: return flags[5];
        endcase
    endfunction

    function automatic logic [6:0] pair_phase(input logic [6:0] positions [6], input logic [2:0] index);
        case (index)
            3'd0:    return positions[0];
            3'd1:    return positions[1];
            3'd2:    return positions[2];
            3'd3:    return positions[3];
            3'd4:    return positions[4];
            default: return positions[5];
        endcase
    endfunction

    function automatic logic signed [15:0] pair_amplitude(input logic signed [15:0] values [6],
                                                          input logic [2:0] index);
        case (index)
            3'd0:    return values[0];
            3'd1:    return values[1];
            3'd2:    return values[2];
            3'd3:    return values[3];
            3'd4:    return values[4];
            default: return values[5];
        endcase
    endfunction

    // SATURATION
    function automatic logic signed [15:0] sat16(input logic signed [40:0] value);
        if (value > 41'sd32767) begin
            return 16'sh7FFF;
        end
        if (value < -41'sd32768) begin
            return 16'sh8000;
        end
        return value[15:0];
    endfunction

    // CLOCK GATE
    logic gclk;

    pim_clkgate u_clkgate (
        .clk     (clk),
        .en      (active),
        .test_en (test_en),
        .gclk    (gclk)
    );

    // COMMAND REGISTERS
    op_tag_t            tag_in;
    logic [5:0]         bin_in;
    logic signed [15:0] gain_in;
    logic               dec_in_valid;
    logic               dec_in_sub [2];  // one copy for each component
    logic               dec_in_out;
    logic               dec_in_null;

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            tag_in       <= '0;
            dec_in_valid <= 1'b0;
        end else if (run) begin
            tag_in       <= {cmd_valid, cmd_proj, cmd_pair, cmd_first, cmd_last};
            dec_in_valid <= dec_valid;
        end
    end

    always_ff @(posedge gclk) begin
        if (run) begin
            bin_in      <= cmd_bin;
            gain_in     <= cmd_gain;
            dec_in_sub  <= '{dec_sub, dec_sub};
            dec_in_out  <= dec_out;
            dec_in_null <= dec_null;
        end
    end

    // PAIR LIST
    // Loaded between streams while no command reads it, so it ignores run.
    // Phases are taken modulo 128, so the position keeps its low seven bits.
    logic [6:0] pair_position [6];
    logic       pair_mode [6];
    logic       pair_in1 [6];
    logic       pair_in2 [6];

    always_ff @(posedge gclk) begin
        for (int i = 0; i < 6; i++) begin
            if (pair_load && pair_index == 3'(i)) begin
                pair_position[i] <= pair_data[6:0];
                pair_mode[i]     <= pair_data[7];
                pair_in1[i]      <= pair_data[8];
                pair_in2[i]      <= pair_data[9];
            end
        end
    end

    // BIN AND ESTIMATE BUFFERS
    // The read data arrives a fixed number of clock cycles after its request,
    // which was made while run was high, so it is taken even when run is low.
    logic signed [15:0] y_next_re;
    logic signed [15:0] y_next_im;
    logic signed [15:0] h_next_re;
    logic signed [15:0] h_next_im;

    always_ff @(posedge gclk) begin
        if (yh_load) begin
            y_next_re <= y_word[15:0];
            y_next_im <= y_word[31:16];
            h_next_re <= h_word[15:0];
            h_next_im <= h_word[31:16];
        end
    end

    // PAIR SELECT
    // The command's pair fields are taken as the command is registered, so the
    // phase stage starts from registers. The list never changes while a
    // command is at this point (a_pair_quiet).
    logic [6:0] cmd_position;
    logic       cmd_mode;
    logic       cmd_in1;
    logic       cmd_in2;

    always_ff @(posedge gclk) begin
        if (run) begin
            cmd_position <= pair_phase(pair_position, cmd_pair);
            cmd_mode     <= pair_flag(pair_mode, cmd_pair);
            cmd_in1      <= pair_flag(pair_in1, cmd_pair);
            cmd_in2      <= pair_flag(pair_in2, cmd_pair);
        end
    end

    // SPECTRUM STAGE 1: PHASE INDICES
    // n1 = k' (p - 22) and n2 = k' (p + D - 22), both modulo 128, with the
    // signed bin frequency k' = k for k <= 32 and k - 64 above. k' (p - 22)
    // differs from k (p - 22) by 64 (p - 22), which is 64 modulo 128 when the
    // offset is odd, so bit 6 of the phase index is inverted there.
    logic [6:0] first_offset;
    logic [6:0] second_offset;
    logic       negative_bin;
    logic [6:0] first_phase;
    logic [6:0] second_phase;

    assign first_offset  = cmd_position - 7'd22;
    assign second_offset = cmd_position + (cmd_mode ? 7'd23 : 7'd121);
    assign negative_bin  = bin_in[5] && (bin_in[4:0] != 5'd0);
    assign first_phase   = ({1'b0, bin_in} * first_offset)
                         ^ {negative_bin && first_offset[0], 6'd0};
    assign second_phase  = ({1'b0, bin_in} * second_offset)
                         ^ {negative_bin && second_offset[0], 6'd0};

    op_tag_t            tag_phase;
    logic [6:0]         phase_first;
    logic [6:0]         phase_second;
    logic               phase_in1;
    logic               phase_in2;
    logic signed [15:0] phase_gain;

    always_ff @(posedge gclk) begin
        if (run) begin
            phase_first  <= first_phase;
            phase_second <= second_phase;
            phase_in1    <= cmd_in1;
            phase_in2    <= cmd_in2;
            phase_gain   <= gain_in;
        end
    end

    // SPECTRUM STAGE 2: PHASE SUM
    // Each term is added as its magnitude or the magnitude's complement, and
    // the ones that complete the negations enter the same sum.
    logic [14:0]        cos_magnitude [2];
    logic               cos_negative [2];
    logic [14:0]        sin_magnitude [2];
    logic               sin_negative [2];
    logic               phase_include [2];
    logic [16:0]        cos_term [2];
    logic [16:0]        sin_term [2];
    logic               cos_carry [2];
    logic               sin_carry [2];
    logic signed [16:0] term_re;
    logic signed [16:0] term_im;

    lane_phase_rom u_rom_first (
        .index         (phase_first),
        .cos_magnitude (cos_magnitude[0]),
        .cos_negative  (cos_negative[0]),
        .sin_magnitude (sin_magnitude[0]),
        .sin_negative  (sin_negative[0])
    );

    lane_phase_rom u_rom_second (
        .index         (phase_second),
        .cos_magnitude (cos_magnitude[1]),
        .cos_negative  (cos_negative[1]),
        .sin_magnitude (sin_magnitude[1]),
        .sin_negative  (sin_negative[1])
    );

    // F = in1 (C(n1) - j S(n1)) + in2 (C(n2) - j S(n2))
    assign phase_include = '{phase_in1, phase_in2};

    always_comb begin
        for (int i = 0; i < 2; i++) begin
            cos_term[i]  = '0;
            sin_term[i]  = '0;
            cos_carry[i] = 1'b0;
            sin_carry[i] = 1'b0;
            if (phase_include[i]) begin
                cos_term[i]  = cos_negative[i] ? ~{2'b00, cos_magnitude[i]} : {2'b00, cos_magnitude[i]};
                sin_term[i]  = sin_negative[i] ? {2'b00, sin_magnitude[i]} : ~{2'b00, sin_magnitude[i]};
                cos_carry[i] = cos_negative[i];
                sin_carry[i] = !sin_negative[i];
            end
        end
    end

    assign term_re = $signed(cos_term[0] + cos_term[1] + 17'(cos_carry[0]) + 17'(cos_carry[1]));
    assign term_im = $signed(sin_term[0] + sin_term[1] + 17'(sin_carry[0]) + 17'(sin_carry[1]));

    op_tag_t            tag_spec;
    logic signed [16:0] spec_re;
    logic signed [16:0] spec_im;
    logic signed [15:0] spec_gain [2];   // one copy for each component

    always_ff @(posedge gclk) begin
        if (run) begin
            spec_re   <= term_re;
            spec_im   <= term_im;
            spec_gain <= '{phase_gain, phase_gain};
        end
    end

    // SPECTRUM STAGE 3: GAIN PRODUCT
    op_tag_t            tag_part;
    logic signed [25:0] gain_low_re;
    logic signed [24:0] gain_high_re;
    logic signed [25:0] gain_low_im;
    logic signed [24:0] gain_high_im;

    lane_partial_product #(.A_WIDTH(17), .B_WIDTH(16)) u_gain_re (
        .clk       (gclk),
        .enable    (run),
        .a         (spec_re),
        .b         (spec_gain[0]),
        .part_low  (gain_low_re),
        .part_high (gain_high_re)
    );

    lane_partial_product #(.A_WIDTH(17), .B_WIDTH(16)) u_gain_im (
        .clk       (gclk),
        .enable    (run),
        .a         (spec_im),
        .b         (spec_gain[1]),
        .part_low  (gain_low_im),
        .part_high (gain_high_im)
    );

    // OPERAND SELECT
    // P_q[k] = sat16((G[k] F) >>> 15) becomes the product unit's second operand.
    logic signed [33:0] gain_full_re;
    logic signed [33:0] gain_full_im;

    assign gain_full_re = (34'(gain_high_re) <<< 8) + 34'(gain_low_re);
    assign gain_full_im = (34'(gain_high_im) <<< 8) + 34'(gain_low_im);

    logic signed [15:0] amplitude_re [6];
    logic signed [15:0] amplitude_im [6];

    op_tag_t            tag_oper;
    logic signed [15:0] spectrum_re [2]; // copies for rr and ir
    logic signed [15:0] spectrum_im [2]; // copies for ii and ri

    always_ff @(posedge gclk) begin
        if (run) begin
            for (int i = 0; i < 2; i++) begin
                spectrum_re[i] <= sat16(41'(gain_full_re >>> 15));
                spectrum_im[i] <= sat16(41'(gain_full_im >>> 15));
            end
        end
    end

    // PRODUCT UNIT STAGE 1
    // A projection multiplies the residual R[k], a subtraction the amplitude
    // a_q. The factor registers are loaded beside the residual, further down.
    logic signed [15:0] residual_re;
    logic signed [15:0] residual_im;
    logic signed [15:0] factor_re [2];   // for rr and ri
    logic signed [15:0] factor_im [2];   // for ii and ir

    op_tag_t            tag_mul;
    logic signed [24:0] rr_low;
    logic signed [23:0] rr_high;
    logic signed [24:0] ii_low;
    logic signed [23:0] ii_high;
    logic signed [24:0] ri_low;
    logic signed [23:0] ri_high;
    logic signed [24:0] ir_low;
    logic signed [23:0] ir_high;

    lane_partial_product #(.A_WIDTH(16), .B_WIDTH(16)) u_prod_rr (
        .clk       (gclk),
        .enable    (run),
        .a         (factor_re[0]),
        .b         (spectrum_re[0]),
        .part_low  (rr_low),
        .part_high (rr_high)
    );

    lane_partial_product #(.A_WIDTH(16), .B_WIDTH(16)) u_prod_ii (
        .clk       (gclk),
        .enable    (run),
        .a         (factor_im[0]),
        .b         (spectrum_im[0]),
        .part_low  (ii_low),
        .part_high (ii_high)
    );

    lane_partial_product #(.A_WIDTH(16), .B_WIDTH(16)) u_prod_ri (
        .clk       (gclk),
        .enable    (run),
        .a         (factor_re[1]),
        .b         (spectrum_im[1]),
        .part_low  (ri_low),
        .part_high (ri_high)
    );

    lane_partial_product #(.A_WIDTH(16), .B_WIDTH(16)) u_prod_ir (
        .clk       (gclk),
        .enable    (run),
        .a         (factor_im[1]),
        .b         (spectrum_re[1]),
        .part_low  (ir_low),
        .part_high (ir_high)
    );

    // PRODUCT UNIT STAGE 2
    // Projections take conj(P): R conj(P) = (Rr Pr + Ri Pi) + j (Ri Pr - Rr Pi).
    logic signed [33:0] rr_full;
    logic signed [33:0] ii_full;
    logic signed [33:0] ri_full;
    logic signed [33:0] ir_full;

    assign rr_full = (34'(rr_high) <<< 8) + 34'(rr_low);
    assign ii_full = (34'(ii_high) <<< 8) + 34'(ii_low);
    assign ri_full = (34'(ri_high) <<< 8) + 34'(ri_low);
    assign ir_full = (34'(ir_high) <<< 8) + 34'(ir_low);

    op_tag_t            tag_prod;
    logic               mul_proj [2];    // copies of tag_mul.proj, one for each component
    logic signed [33:0] product_re;
    logic signed [33:0] product_im;

    always_ff @(posedge gclk) begin
        if (run) begin
            product_re <= mul_proj[0] ? rr_full + ii_full : rr_full - ii_full;
            product_im <= mul_proj[1] ? ir_full - ri_full : ir_full + ri_full;
        end
    end

    // ACCUMULATION
    // Subtraction sums restart at pair 0. Projection sums sit in a ring that
    // turns once per product, so the current pair's sum is always at the head
    // and the sum just completed at the tail.
    logic signed [35:0] sub_sum_re;
    logic signed [35:0] sub_sum_im;
    logic signed [39:0] acc_re [6];
    logic signed [39:0] acc_im [6];
    logic               sub_step;
    logic               proj_step;
    logic               sub_restart [2]; // tag_prod.pair == 0, one copy for each component
    logic               acc_restart [2]; // tag_prod.first, one copy for each component

    assign sub_step  = tag_prod.valid && !tag_prod.proj;
    assign proj_step = tag_prod.valid && tag_prod.proj;

    always_ff @(posedge gclk) begin
        if (run) begin
            if (sub_step) begin
                sub_sum_re <= (sub_restart[0] ? 36'sd0 : sub_sum_re) + 36'(product_re);
                sub_sum_im <= (sub_restart[1] ? 36'sd0 : sub_sum_im) + 36'(product_im);
            end
            if (proj_step) begin
                for (int i = 0; i < 5; i++) begin
                    acc_re[i] <= acc_re[i+1];
                    acc_im[i] <= acc_im[i+1];
                end
                acc_re[5] <= (acc_restart[0] ? 40'sd0 : acc_re[0]) + 40'(product_re);
                acc_im[5] <= (acc_restart[1] ? 40'sd0 : acc_im[0]) + 40'(product_im);
            end
        end
    end

    // The last bin's projection sum of pair q starts its normalization.
    logic       norm_valid;
    logic       norm_select [2];     // copies of norm_valid for the decision operands
    logic       y_load;              // dec_in_valid && !norm_valid
    logic [2:0] norm_pair;

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            tag_phase   <= '0;
            tag_spec    <= '0;
            tag_part    <= '0;
            tag_oper    <= '0;
            tag_mul     <= '0;
            tag_prod    <= '0;
            norm_valid  <= 1'b0;
            norm_pair   <= '0;
            sub_restart <= '{default: 1'b1};
            acc_restart <= '{default: 1'b0};
            norm_select <= '{default: 1'b0};
            mul_proj    <= '{default: 1'b0};
            y_load      <= 1'b0;
        end else if (run) begin
            tag_phase   <= tag_in;
            tag_spec    <= tag_phase;
            tag_part    <= tag_spec;
            tag_oper    <= tag_part;
            tag_mul     <= tag_oper;
            tag_prod    <= tag_mul;
            norm_valid  <= proj_step && tag_prod.last;
            norm_pair   <= tag_prod.pair;
            sub_restart <= '{default: tag_mul.pair == 3'd0};
            acc_restart <= '{default: tag_mul.first};
            norm_select <= '{default: proj_step && tag_prod.last};
            mul_proj    <= '{default: tag_oper.proj};
            y_load      <= dec_valid && !(proj_step && tag_prod.last);
        end
    end

    // DECISION INPUT
    // The decision multiplier has two real multipliers, first and second. A
    // decision loads (Zr, Hr) and (Zi, Hi), then swaps the Z operands for
    // (Zi, Hr) and (Zr, Hi): D = Z conj(H) takes two cycles. A normalization
    // loads (t.re, g) and (t.im, g) and takes one.
    logic signed [15:0] z_sub_re;
    logic signed [15:0] z_sub_im;
    logic signed [15:0] z_re;
    logic signed [15:0] z_im;
    logic signed [39:0] proj_sum_re;
    logic signed [39:0] proj_sum_im;
    logic signed [15:0] t_re;
    logic signed [15:0] t_im;
    logic [15:0]        norm_gain;

    assign z_sub_re     = sat16(41'(y_next_re) - 41'(sub_sum_re >>> 15));
    assign z_sub_im     = sat16(41'(y_next_im) - 41'(sub_sum_im >>> 15));
    assign z_re         = dec_in_sub[0] ? z_sub_re : y_next_re;
    assign z_im         = dec_in_sub[1] ? z_sub_im : y_next_im;
    assign proj_sum_re  = acc_re[5];
    assign proj_sum_im  = acc_im[5];
    assign t_re         = sat16(41'(proj_sum_re >>> proj_shift));
    assign t_im         = sat16(41'(proj_sum_im >>> proj_shift));

    always_comb begin
        if (pair_flag(pair_in1, norm_pair) && pair_flag(pair_in2, norm_pair)) begin
            norm_gain = pair_flag(pair_mode, norm_pair) ? norm_y : norm_x;
        end else begin
            norm_gain = norm_1;
        end
    end

    dec_tag_t           dtag_in;
    dec_tag_t           dtag_first;
    logic signed [15:0] first_a;
    logic signed [15:0] second_a;
    logic signed [16:0] first_b;
    logic signed [16:0] second_b;
    logic signed [15:0] y_cur_re;
    logic signed [15:0] y_cur_im;
    logic signed [16:0] h_sum;           // Hr + Hi
    logic signed [16:0] h_diff;          // Hr - Hi

    always_ff @(posedge gclk) begin
        if (run) begin
            if (norm_select[0]) begin
                first_a <= t_re;
                first_b <= $signed({1'b0, norm_gain});
            end else if (dec_in_valid) begin
                first_a  <= z_re;
                first_b  <= 17'(h_next_re);
            end else if (dtag_first.valid && !dtag_first.norm) begin
                first_a <= second_a;
            end
        end
    end

    always_ff @(posedge gclk) begin
        if (run) begin
            if (norm_select[1]) begin
                second_a <= t_im;
                second_b <= $signed({1'b0, norm_gain});
            end else if (dec_in_valid) begin
                second_a <= z_im;
                second_b <= 17'(h_next_im);
            end else if (dtag_first.valid && !dtag_first.norm) begin
                second_a <= first_a;
            end
        end
    end

    always_ff @(posedge gclk) begin
        if (run && y_load) begin
            y_cur_re <= y_next_re;
            y_cur_im <= y_next_im;
            h_sum    <= 17'(h_next_re) + 17'(h_next_im);
            h_diff   <= 17'(h_next_re) - 17'(h_next_im);
        end
    end

    // DECISION MULTIPLIER
    logic signed [24:0] first_low;
    logic signed [24:0] first_high;
    logic signed [24:0] second_low;
    logic signed [24:0] second_high;

    lane_partial_product #(.A_WIDTH(16), .B_WIDTH(17)) u_dec_first (
        .clk       (gclk),
        .enable    (run),
        .a         (first_a),
        .b         (first_b),
        .part_low  (first_low),
        .part_high (first_high)
    );

    lane_partial_product #(.A_WIDTH(16), .B_WIDTH(17)) u_dec_second (
        .clk       (gclk),
        .enable    (run),
        .a         (second_a),
        .b         (second_b),
        .part_low  (second_low),
        .part_high (second_high)
    );

    // D.re = Zr Hr + Zi Hi one cycle, D.im = Zi Hr - Zr Hi the next
    logic signed [34:0] first_full;
    logic signed [34:0] second_full;

    assign first_full  = (35'(first_high) <<< 8) + 35'(first_low);
    assign second_full = (35'(second_high) <<< 8) + 35'(second_low);

    dec_tag_t           dtag_real;
    dec_tag_t           dtag_imag;
    logic               candidate_load;  // dtag_imag holds a decision
    logic               fin_valid;
    logic               fin_out;
    logic               fin_null;
    logic signed [34:0] d_re;
    logic signed [34:0] d_im;

    always_ff @(posedge gclk) begin
        if (run) begin
            fin_out  <= dtag_imag.out;
            fin_null <= dtag_imag.null_bin;
        end
    end

    logic signed [34:0] d_re_sum;
    logic signed [34:0] d_im_sum;
    logic               dec_re_neg [4];  // copies of d_re[34] for the residual candidates
    logic               dec_im_neg [2];  // copies of d_im[34] for the residual select

    assign d_re_sum = first_full + second_full;
    assign d_im_sum = first_full - second_full;

    always_ff @(posedge gclk) begin
        if (run) begin
            if (dtag_real.valid && dtag_real.norm) begin
                d_re <= first_full;
                d_im <= second_full;
            end else if (dtag_real.valid) begin
                d_re <= d_re_sum;
                for (int i = 0; i < 4; i++) begin
                    dec_re_neg[i] <= d_re_sum[34];
                end
            end
            if (dtag_imag.valid && !dtag_imag.norm) begin
                d_im <= d_im_sum;
                for (int i = 0; i < 2; i++) begin
                    dec_im_neg[i] <= d_im_sum[34];
                end
            end
        end
    end

    // AMPLITUDE
    // a_q = sat16((t_q g_q) >>> 14), one cycle after the product
    logic signed [15:0] new_amp_re;
    logic signed [15:0] new_amp_im;

    assign new_amp_re = sat16(41'(d_re >>> 14));
    assign new_amp_im = sat16(41'(d_im >>> 14));

    always_ff @(posedge gclk) begin
        if (run && dtag_imag.valid && dtag_imag.norm) begin
            for (int i = 0; i < 6; i++) begin
                if (dtag_imag.pair == 3'(i)) begin
                    amplitude_re[i] <= new_amp_re;
                    amplitude_im[i] <= new_amp_im;
                end
            end
        end
    end

    // RESIDUAL
    // R[k] = sat16(Y[k] - H[k] c[k]) with c = (sign D.re, sign D.im), zero on null bins.
    // H c for c = (+-1, +-1) is one of +-(Hr - Hi) and +-(Hr + Hi), so all
    // eight sums are formed from the decision input, index {c_re_neg, c_im_neg}.
    // The sign of D.re keeps two of each component when D.im is made, and
    // the sign of D.im picks the residual. Each sign has copies of its own
    // to keep the decision's fanout short.
    logic signed [15:0] option_re [4];
    logic signed [15:0] option_im [4];

    assign option_re[0] = sat16(41'(y_cur_re) - 41'(h_diff));
    assign option_im[0] = sat16(41'(y_cur_im) - 41'(h_sum));
    assign option_re[1] = sat16(41'(y_cur_re) - 41'(h_sum));
    assign option_im[1] = sat16(41'(y_cur_im) + 41'(h_diff));
    assign option_re[2] = sat16(41'(y_cur_re) + 41'(h_sum));
    assign option_im[2] = sat16(41'(y_cur_im) - 41'(h_diff));
    assign option_re[3] = sat16(41'(y_cur_re) + 41'(h_diff));
    assign option_im[3] = sat16(41'(y_cur_im) + 41'(h_sum));

    logic signed [15:0] candidate_re [2];  // by the sign of D.im
    logic signed [15:0] candidate_im [2];

    always_ff @(posedge gclk) begin
        if (run && candidate_load) begin
            for (int i = 0; i < 2; i++) begin
                if (dtag_imag.null_bin) begin
                    candidate_re[i] <= y_cur_re;
                    candidate_im[i] <= y_cur_im;
                end else begin
                    candidate_re[i] <= option_re[{dec_re_neg[i], 1'(i)}];
                    candidate_im[i] <= option_im[{dec_re_neg[i + 2], 1'(i)}];
                end
            end
        end
    end

    logic               c_re_neg;
    logic               c_im_neg;
    logic signed [15:0] r_re;
    logic signed [15:0] r_im;

    assign c_re_neg = d_re[34];
    assign c_im_neg = d_im[34];
    assign r_re     = candidate_re[dec_im_neg[0]];
    assign r_im     = candidate_im[dec_im_neg[1]];

    // RELIABILITY MAGNITUDE
    // |D.re| is taken while D.im is formed. |D.re| < |D.im| is then the sign
    // of |D.re| - |D.im|, found from D.im directly in one sum.
    logic [34:0]        d_re_abs;
    logic [31:0]        d_im_abs;
    logic signed [35:0] re_signed;
    logic               re_smaller;

    always_ff @(posedge gclk) begin
        if (run && dtag_imag.valid && dtag_imag.out) begin
            d_re_abs <= c_re_neg ? 35'(-d_re) : 35'(d_re);
        end
    end

    assign d_im_abs   = 32'(c_im_neg ? -d_im : d_im);
    assign re_signed  = $signed({1'b0, d_re_abs});
    assign re_smaller = c_im_neg ? (re_signed + 36'(d_im) < 0) : (re_signed < 36'(d_im));

    logic [31:0] rel_magnitude;
    logic        out_null;

    always_ff @(posedge gclk) begin
        if (run && fin_valid) begin
            if (fin_out) begin
                rel_magnitude <= re_smaller ? d_re_abs[31:0] : d_im_abs[31:0];
                out_null      <= fin_null;
            end else begin
                residual_re <= r_re;
                residual_im <= r_im;
            end
        end
    end

    // PRODUCT UNIT FACTORS
    // A bin's first projection reaches the factor registers at the edge that
    // loads its residual, so the factor takes that residual straight from its
    // select. Each multiplier has a copy of its factor to keep the fanout short.
    logic               residual_load;
    logic signed [15:0] residual_next_re;
    logic signed [15:0] residual_next_im;
    logic signed [15:0] operand_re;
    logic signed [15:0] operand_im;

    assign residual_load    = fin_valid && !fin_out;
    assign residual_next_re = residual_load ? r_re : residual_re;
    assign residual_next_im = residual_load ? r_im : residual_im;
    assign operand_re       = pair_amplitude(amplitude_re, tag_part.pair);
    assign operand_im       = pair_amplitude(amplitude_im, tag_part.pair);

    always_ff @(posedge gclk) begin
        if (run) begin
            for (int i = 0; i < 2; i++) begin
                factor_re[i] <= tag_part.proj ? residual_next_re : operand_re;
                factor_im[i] <= tag_part.proj ? residual_next_im : operand_im;
            end
        end
    end

    // OUTPUT WORD
    // The word is {rel, Q[15:4], I[15:4]}. After the swap the decision operands
    // hold (Zi, Zr) until the next bin.
    logic        out_step;
    logic [31:0] rel_shifted;
    logic [7:0]  rel_byte;

    assign rel_shifted = rel_magnitude >> rel_shift;

    // Revision 2 keeps a data bin's reliability at 1 or more, so that 0 marks a null bin alone.
`ifdef PIM_REVISION_2
    assign rel_byte    = out_null ? 8'd0 : (|rel_shifted[31:8] ? 8'hFF : (|rel_shifted[7:0] ? rel_shifted[7:0] : 8'd1));
`else
    assign rel_byte    = out_null ? 8'd0 : (|rel_shifted[31:8] ? 8'hFF : rel_shifted[7:0]);
`endif

    always_ff @(posedge gclk) begin
        if (run && out_step) begin
            out_word <= {rel_byte, first_a[15:4], second_a[15:4]};
        end
    end

    // DECISION TAGS
    always_comb begin
        dtag_in = '0;
        if (norm_valid) begin
            dtag_in.valid = 1'b1;
            dtag_in.norm  = 1'b1;
            dtag_in.pair  = norm_pair;
        end else if (dec_in_valid) begin
            dtag_in.valid    = 1'b1;
            dtag_in.out      = dec_in_out;
            dtag_in.null_bin = dec_in_null;
        end
    end

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            dtag_first     <= '0;
            dtag_real      <= '0;
            dtag_imag      <= '0;
            candidate_load <= 1'b0;
            fin_valid      <= 1'b0;
            out_step       <= 1'b0;
            out_valid      <= 1'b0;
        end else begin
            if (run) begin
                dtag_first     <= dtag_in;
                dtag_real      <= dtag_first;
                dtag_imag      <= dtag_real;
                candidate_load <= dtag_real.valid && !dtag_real.norm;
                fin_valid      <= dtag_imag.valid && !dtag_imag.norm;
                out_step       <= fin_valid && fin_out;
            end
            out_valid      <= run && out_step;
        end
    end

    // SCHEDULE CHECKS
    // A normalization and a decision never meet in the decision input stage,
    // and a decision holds the multiplier for two cycles.
    a_dec_slot: assert property (@(posedge gclk)
        rst_n && run |-> !(norm_valid && dec_in_valid));
    a_dec_busy: assert property (@(posedge gclk)
        rst_n && run && dtag_first.valid && !dtag_first.norm |-> !dtag_in.valid);

    // The pair list is loaded only while no command is being registered or
    // waits in the first stage.
    a_pair_quiet: assert property (@(posedge gclk)
        rst_n && pair_load |-> !cmd_valid && !tag_in.valid);

    // The residual candidates are formed from y_cur, h_sum and h_diff up to
    // three cycles after the decision input, so the next decision waits.
    a_dec_apart: assert property (@(posedge gclk)
        rst_n && run && (dtag_real.valid && !dtag_real.norm || candidate_load) |-> !(dec_in_valid && !norm_valid));

    // Loop fill: the first decision of a pass is complete within 12 enabled
    // cycles of the previous pass's last projection sum.
    logic fill_start;
    logic fill_end;

    assign fill_start = proj_step && tag_prod.last && tag_prod.pair == 3'd5;
    assign fill_end   = dtag_imag.valid && !dtag_imag.norm;

    // The check samples clk at the lane's enabled edges and at every edge in
    // reset, and judges only a fill with no edge in reset. The lane clock stops
    // between streams, so on that clock alone $past would carry a fill from
    // before a core reset into the next lane symbol. The core reset is
    // released on an edge of clk, so that edge at least samples rst_n low.
    /* verilator lint_off TICKCOUNT */
    a_loop_fill: assert property (@(posedge clk iff (!rst_n || run && (active || test_en)))
        rst_n && $past(fill_start, 12)
            && $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4)
            && $past(rst_n, 5) && $past(rst_n, 6) && $past(rst_n, 7) && $past(rst_n, 8)
            && $past(rst_n, 9) && $past(rst_n, 10) && $past(rst_n, 11)
        |-> (fill_end
            || $past(fill_end, 1) || $past(fill_end, 2) || $past(fill_end, 3)
            || $past(fill_end, 4) || $past(fill_end, 5) || $past(fill_end, 6)
            || $past(fill_end, 7) || $past(fill_end, 8) || $past(fill_end, 9)
            || $past(fill_end, 10) || $past(fill_end, 11)));
    /* verilator lint_on TICKCOUNT */

endmodule
