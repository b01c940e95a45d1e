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
    localparam int unsigned STAGE6_AT = STAGE5_AT + 2 + 1;    // -j rides in the butterfly register
    localparam int unsigned LATENCY   = STAGE6_AT + 1 + 1;    // read request to write request

    // STREAM SLOTS
    // Streams alternate between the two RAMs of the buffer, so the reads of a
    // stream share a RAM port with the writes of the stream two slots
    // earlier. Two slots must therefore cover the latency and 64 writes.
    localparam int unsigned SLOT      = (LATENCY + POINTS + 1) / 2;
    localparam int unsigned WRITE_LAG = (LATENCY + SLOT - 1) / SLOT;
    localparam int unsigned WRITE_POS = WRITE_LAG * SLOT - LATENCY;

    // Twiddle exponent of output m of a stage
    function automatic logic [4:0] twiddle_exponent(input logic [6:0] m, input int unsigned half);
        if ((m & 7'(half)) == 7'd0) begin
            return 5'd0;
        end
        return 5'((m & 7'(half - 1)) * 7'(POINTS / 2 / half));
    endfunction

    // Bins leave the last stage in bit-reversed order.
    function automatic logic [5:0] bit_reverse(input logic [5:0] value);
        for (int i = 0; i < 6; i++) begin
            bit_reverse[i] = value[5-i];
        end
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

            // A start while busy is ignored.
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
    // The input register loads only the FFT's own read data. The lanes read
    // the same RAMs for most of a symbol, and their data would otherwise keep
    // the whole pipeline switching.
    logic [1:0]  read_even_delay;
    logic [1:0]  read_odd_delay;
    logic [31:0] stage_in;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_even_delay <= '0;
            read_odd_delay  <= '0;
        end else begin
            read_even_delay <= {read_even_delay[0], fr0_en & ~fr0_we};
            read_odd_delay  <= {read_odd_delay[0], fr1_en & ~fr1_we};
        end
    end

    always_ff @(posedge clk) begin
        if (read_odd_delay[1]) begin
            stage_in <= fr1_rdata;
        end else if (read_even_delay[1]) begin
            stage_in <= fr0_rdata;
        end
    end

    // STAGE COUNTERS
    // Each stage counts, within the slot, the output index of the sample it
    // takes in. That index, not the input time, gives the twiddle, because
    // the last block's differences leave a stage after the next slot has
    // begun.
    localparam int unsigned STAGE_AT [6]   = '{STAGE1_AT, STAGE2_AT, STAGE3_AT, STAGE4_AT, STAGE5_AT, STAGE6_AT};
    localparam int unsigned STAGE_HALF [6] = '{32, 16, 8, 4, 2, 1};

    logic [6:0] out_index [6];
    logic [5:0] second_half;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < 6; k++) begin
                out_index[k] <= '0;
            end
        end else begin
            for (int k = 0; k < 6; k++) begin
                if (!busy) begin
                    if (fft_start) begin
                        out_index[k] <= 7'((2 * SLOT - (STAGE_AT[k] + STAGE_HALF[k] + 1) % SLOT) % SLOT);
                    end
                end else if (out_index[k] == 7'(SLOT - 1)) begin
                    out_index[k] <= '0;
                end else begin
                    out_index[k] <= out_index[k] + 7'd1;
                end
            end
        end
    end

    // A stage pairs its input with the delay line while the output index is
    // in the lower half of a block. Indexes 64 and up fall in the first
    // half of the next slot's block, where the delay line is filled.
    always_comb begin
        for (int k = 0; k < 6; k++) begin
            second_half[k] = (out_index[k] & 7'(64 + STAGE_HALF[k])) == 7'd0;
        end
    end

    // TWIDDLES
    logic [31:0] twiddle1_next;
    logic [31:0] twiddle2_next;
    logic [31:0] twiddle1;
    logic [31:0] twiddle2;
    logic [2:0]  turn3;
    logic [1:0]  turn4;
    logic        rotate5;

    fft_twiddle_rom u_twiddle1 (
        .index (twiddle_exponent(out_index[0], 32)),
        .w     (twiddle1_next)
    );

    fft_twiddle_rom u_twiddle2 (
        .index (twiddle_exponent(out_index[1], 16)),
        .w     (twiddle2_next)
    );

    always_ff @(posedge clk) begin
        twiddle1 <= twiddle1_next;
        twiddle2 <= twiddle2_next;
        turn3    <= 3'(twiddle_exponent(out_index[2], 8) >> 2);
        turn4    <= 2'(twiddle_exponent(out_index[3], 4) >> 3);
    end

    // W64^16 = -j is the only stage 5 twiddle other than 1.
    assign rotate5 = out_index[4][1:0] == 2'b11;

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
    logic [31:0] bin_word;

    fft_bfly #(.HALF(32)) u_bfly1 (
        .clk         (clk),
        .second_half (second_half[0]),
        .rotate      (1'b0),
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
        .second_half (second_half[1]),
        .rotate      (1'b0),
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
        .second_half (second_half[2]),
        .rotate      (1'b0),
        .x           (stage2_out),
        .y           (bfly3_out)
    );

    fft_sixteenth_rotate u_rotate3 (
        .clk  (clk),
        .v    (bfly3_out),
        .turn (turn3),
        .y    (stage3_out)
    );

    fft_bfly #(.HALF(4)) u_bfly4 (
        .clk         (clk),
        .second_half (second_half[3]),
        .rotate      (1'b0),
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
        .second_half (second_half[4]),
        .rotate      (rotate5),
        .x           (stage4_out),
        .y           (bfly5_out)
    );

    fft_bfly #(.HALF(1)) u_bfly6 (
        .clk         (clk),
        .second_half (second_half[5]),
        .rotate      (1'b0),
        .x           (bfly5_out),
        .y           (bin_word)
    );

    // Both RAMs take their write data from the last butterfly register.
    assign fr0_wdata = bin_word;
    assign fr1_wdata = bin_word;

endmodule
