// Shared 64-point FFT that transforms the 16 streams of a time buffer in place.
module fft64 (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        fft_start,
    input  logic        fft_buf,
    output logic        fft_done,
    output logic        fft_done_buf,

    output logic        fr0_en,
    output logic        fr0_we,
    output logic [8:0]  fr0_addr,
    output logic [31:0] fr0_wdata,
    input  logic [31:0] fr0_rdata,

    output logic        fr1_en,
    output logic        fr1_we,
    output logic [8:0]  fr1_addr,
    output logic [31:0] fr1_wdata,
    input  logic [31:0] fr1_rdata
);

    localparam int unsigned POINTS  = 64;
    localparam int unsigned STREAMS = 16;

    // PIPELINE TIMING
    // Cycles from the read request of a sample to the cycle in which it is the
    // input of each stage. A stage adds its delay line, its butterfly register
    // and its twiddle multiplier.
    localparam int unsigned STAGE1_AT = 3;                    // read latency 2, input register
    localparam int unsigned STAGE2_AT = STAGE1_AT + 32 + 3;
    localparam int unsigned STAGE3_AT = STAGE2_AT + 16 + 3;
    localparam int unsigned STAGE4_AT = STAGE3_AT + 8 + 3;
    localparam int unsigned STAGE5_AT = STAGE4_AT + 4 + 3;
    localparam int unsigned STAGE6_AT = STAGE5_AT + 2 + 1;    // -j is applied without a register
    localparam int unsigned LATENCY   = STAGE6_AT + 1 + 1;    // read request to write request

    // STREAM SLOTS
    // Streams alternate between the two RAMs of the buffer, so the reads of a
    // stream share a RAM port with the writes of the stream two slots
    // earlier. Two slots must therefore cover the latency and 64 writes.
    localparam int unsigned SLOT      = (LATENCY + POINTS + 1) / 2;
    localparam int unsigned WRITE_LAG = (LATENCY + SLOT - 1) / SLOT;
    localparam int unsigned WRITE_POS = WRITE_LAG * SLOT - LATENCY;

    // Position within its slot of the sample that is the input of a stage
    // at_cycles after its read request.
    function automatic logic [6:0] slot_time(input logic [6:0] pos, input int unsigned at_cycles);
        logic [6:0] back;
        back = 7'(at_cycles % SLOT);
        if (pos >= back) begin
            return pos - back;
        end
        return pos + 7'(SLOT) - back;
    endfunction

    function automatic logic [4:0] twiddle_exponent(input logic [6:0] m, input int unsigned half);
        if ((m & 7'(half)) == 7'd0) begin
            return 5'd0;
        end
        return 5'((m & 7'(half - 1)) * 7'(POINTS / 2 / half));
    endfunction

    function automatic logic [5:0] bit_reverse(input logic [5:0] value);
        for (int i = 0; i < 6; i++) begin
            bit_reverse[i] = value[5-i];
        end
    endfunction

    function automatic logic [15:0] negate_sat16(input logic [15:0] value);
        if (value == 16'h8000) begin
            return 16'h7fff;
        end
        return 16'(-value);
    endfunction

    // SLOT COUNTERS
    // The write counter runs LATENCY cycles behind the read counter. Both hold
    // the position of the request that the request registers take next.
    logic       busy;
    logic       buffer;
    logic [4:0] read_slot;
    logic [6:0] read_pos;
    logic [4:0] write_slot;
    logic [6:0] write_pos;
    logic       last_write;

    assign last_write = write_slot == 5'(WRITE_LAG + STREAMS - 1) && write_pos == 7'(POINTS - 1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy       <= 1'b0;
            buffer     <= 1'b0;
            read_slot  <= '0;
            read_pos   <= '0;
            write_slot <= '0;
            write_pos  <= '0;
        end else if (!busy) begin
            if (fft_start) begin
                busy       <= 1'b1;
                buffer     <= fft_buf;
                read_slot  <= '0;
                read_pos   <= '0;
                write_slot <= '0;
                write_pos  <= 7'(WRITE_POS);
            end
        end else begin
            if (last_write) begin
                busy <= 1'b0;
            end
            if (read_pos == 7'(SLOT - 1)) begin
                read_pos  <= '0;
                read_slot <= read_slot + 5'd1;
            end else begin
                read_pos <= read_pos + 7'd1;
            end
            if (write_pos == 7'(SLOT - 1)) begin
                write_pos  <= '0;
                write_slot <= write_slot + 5'd1;
            end else begin
                write_pos <= write_pos + 7'd1;
            end
        end
    end

    // RAM REQUESTS
    logic       read_want;
    logic       write_want;
    logic [3:0] write_stream;
    logic [8:0] read_addr;
    logic [8:0] write_addr;
    logic       read_even;
    logic       read_odd;
    logic       write_even;
    logic       write_odd;

    assign read_want    = busy && read_slot < 5'(STREAMS) && read_pos < 7'(POINTS);
    assign write_want   = busy && write_slot >= 5'(WRITE_LAG) && write_pos < 7'(POINTS);
    assign write_stream = 4'(write_slot - 5'(WRITE_LAG));
    assign read_addr    = {read_slot[3:1], read_pos[5:0]};
    assign write_addr   = {write_stream[3:1], bit_reverse(write_pos[5:0])};
    assign read_even    = read_want & ~read_slot[0];
    assign read_odd     = read_want & read_slot[0];
    assign write_even   = write_want & ~write_stream[0];
    assign write_odd    = write_want & write_stream[0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fr0_en   <= 1'b0;
            fr0_we   <= 1'b0;
            fr0_addr <= '0;
            fr1_en   <= 1'b0;
            fr1_we   <= 1'b0;
            fr1_addr <= '0;
        end else begin
            // A slot too short for the latency would put a read and a write
            // on one RAM port in the same cycle.
            assert (!(read_even && write_even));
            assert (!(read_odd && write_odd));
            assert (!(fft_start && busy));
            fr0_en   <= read_even | write_even;
            fr0_we   <= write_even;
            fr0_addr <= write_even ? write_addr : read_addr;
            fr1_en   <= read_odd | write_odd;
            fr1_we   <= write_odd;
            fr1_addr <= write_odd ? write_addr : read_addr;
        end
    end

    // DONE
    logic write_done;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_done   <= 1'b0;
            fft_done     <= 1'b0;
            fft_done_buf <= 1'b0;
        end else begin
            write_done <= busy && last_write;
            fft_done   <= write_done;
            if (write_done) begin
                fft_done_buf <= buffer;
            end
        end
    end

    // INPUT REGISTER
    logic [1:0]  read_odd_delay;
    logic [31:0] stage_in;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_odd_delay <= '0;
        end else begin
            read_odd_delay <= {read_odd_delay[0], fr1_en & ~fr1_we};
        end
    end

    always_ff @(posedge clk) begin
        stage_in <= read_odd_delay[1] ? fr1_rdata : fr0_rdata;
    end

    // STAGE CONTROL
    // Each control register is loaded from the read counter, which runs one
    // cycle ahead of the request, so it holds the value for the sample that
    // is at its stage in the same cycle.
    logic        second_half1;
    logic        second_half2;
    logic        second_half3;
    logic        second_half4;
    logic        second_half5;
    logic        second_half6;
    logic        rotate6;
    logic [1:0]  turn4;
    logic [31:0] twiddle1_next;
    logic [31:0] twiddle2_next;
    logic [31:0] twiddle3_next;
    logic [31:0] twiddle1;
    logic [31:0] twiddle2;
    logic [31:0] twiddle3;

    fft_twiddle_rom u_twiddle1 (
        .index (twiddle_exponent(slot_time(read_pos, STAGE1_AT + 32 + 1), 32)),
        .w     (twiddle1_next)
    );

    fft_twiddle_rom u_twiddle2 (
        .index (twiddle_exponent(slot_time(read_pos, STAGE2_AT + 16 + 1), 16)),
        .w     (twiddle2_next)
    );

    fft_twiddle_rom u_twiddle3 (
        .index (twiddle_exponent(slot_time(read_pos, STAGE3_AT + 8 + 1), 8)),
        .w     (twiddle3_next)
    );

    always_ff @(posedge clk) begin
        second_half1 <= (slot_time(read_pos, STAGE1_AT) & 7'd32) != 7'd0;
        second_half2 <= (slot_time(read_pos, STAGE2_AT) & 7'd16) != 7'd0;
        second_half3 <= (slot_time(read_pos, STAGE3_AT) & 7'd8) != 7'd0;
        second_half4 <= (slot_time(read_pos, STAGE4_AT) & 7'd4) != 7'd0;
        second_half5 <= (slot_time(read_pos, STAGE5_AT) & 7'd2) != 7'd0;
        second_half6 <= (slot_time(read_pos, STAGE6_AT) & 7'd1) != 7'd0;
        rotate6      <= (slot_time(read_pos, STAGE6_AT) & 7'd3) == 7'd3;
        turn4        <= 2'(twiddle_exponent(slot_time(read_pos, STAGE4_AT + 4 + 1), 4) >> 3);
        twiddle1     <= twiddle1_next;
        twiddle2     <= twiddle2_next;
        twiddle3     <= twiddle3_next;
    end

    // STAGES
    logic [31:0] bfly1_out;
    logic [31:0] bfly2_out;
    logic [31:0] bfly3_out;
    logic [31:0] bfly4_out;
    logic [31:0] bfly5_out;
    logic [31:0] stage1_out;
    logic [31:0] stage2_out;
    logic [31:0] stage3_out;
    logic [31:0] stage4_out;
    logic [31:0] stage6_in;
    logic [31:0] bin_word;

    fft_bfly #(.HALF(32)) u_bfly1 (
        .clk         (clk),
        .second_half (second_half1),
        .x           (stage_in),
        .y           (bfly1_out)
    );

    fft_cmul u_cmul1 (
        .clk (clk),
        .v   (bfly1_out),
        .w   (twiddle1),
        .y   (stage1_out)
    );

    fft_bfly #(.HALF(16)) u_bfly2 (
        .clk         (clk),
        .second_half (second_half2),
        .x           (stage1_out),
        .y           (bfly2_out)
    );

    fft_cmul u_cmul2 (
        .clk (clk),
        .v   (bfly2_out),
        .w   (twiddle2),
        .y   (stage2_out)
    );

    fft_bfly #(.HALF(8)) u_bfly3 (
        .clk         (clk),
        .second_half (second_half3),
        .x           (stage2_out),
        .y           (bfly3_out)
    );

    fft_cmul u_cmul3 (
        .clk (clk),
        .v   (bfly3_out),
        .w   (twiddle3),
        .y   (stage3_out)
    );

    fft_bfly #(.HALF(4)) u_bfly4 (
        .clk         (clk),
        .second_half (second_half4),
        .x           (stage3_out),
        .y           (bfly4_out)
    );

    fft_eighth_rotate u_rotate4 (
        .clk  (clk),
        .v    (bfly4_out),
        .turn (turn4),
        .y    (stage4_out)
    );

    fft_bfly #(.HALF(2)) u_bfly5 (
        .clk         (clk),
        .second_half (second_half5),
        .x           (stage4_out),
        .y           (bfly5_out)
    );

    // W64^16 = -j, so the stage 5 twiddle is a swap and a negation.
    assign stage6_in = rotate6 ? {negate_sat16(bfly5_out[15:0]), bfly5_out[31:16]} : bfly5_out;

    fft_bfly #(.HALF(1)) u_bfly6 (
        .clk         (clk),
        .second_half (second_half6),
        .x           (stage6_in),
        .y           (bin_word)
    );

    // Both RAMs take their write data from the last butterfly register.
    assign fr0_wdata = bin_word;
    assign fr1_wdata = bin_word;

endmodule
