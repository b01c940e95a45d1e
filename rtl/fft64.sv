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
    // input of each stage. A stage adds its delay line and its sum registers.
    // The twiddle multipliers of stages 1 to 3 sit inside their delay lines
    // and add no cycle, and the one of stage 4 works on the differences while
    // they wait for their turn at the output.
    localparam int unsigned STAGE1_AT = 4;                    // read latency 2, two input registers
    localparam int unsigned STAGE2_AT = STAGE1_AT + 32 + 2;
    localparam int unsigned STAGE3_AT = STAGE2_AT + 16 + 2;
    localparam int unsigned STAGE4_AT = STAGE3_AT + 8 + 2;
    localparam int unsigned STAGE5_AT = STAGE4_AT + 4 + 3;
    localparam int unsigned STAGE6_AT = STAGE5_AT + 2 + 2;
    localparam int unsigned LATENCY   = STAGE6_AT + 1 + 2;    // read request to write request

    // A twiddle is found this many cycles before the delay line value it
    // multiplies leaves the line: six multiplier stages, the digit register,
    // the twiddle register and the exponent register.
    localparam int unsigned TWIDDLE_LEAD = 9;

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

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_even_delay <= '0;
            read_odd_delay  <= '0;
        end else begin
            read_even_delay <= {read_even_delay[0], fr0_en & ~fr0_we};
            read_odd_delay  <= {read_odd_delay[0], fr1_en & ~fr1_we};
        end
    end

    logic [31:0] stage_in;
    logic [31:0] stage_x;

    always_ff @(posedge clk) begin
        if (read_odd_delay[1]) begin
            stage_in <= fr1_rdata;
        end else if (read_even_delay[1]) begin
            stage_in <= fr0_rdata;
        end
    end

    // The RAMs and the first stage are far apart, so a second register
    // splits the wire between them.
    always_ff @(posedge clk) begin
        stage_x <= stage_in;
    end

    // STAGE COUNTERS
    // Each stage counts, within the slot, the output index of the pair at its
    // butterfly. That index, not the input time, gives the twiddle, because
    // the last block's differences leave a stage after the next slot has
    // begun. Stages 1 to 3 count a second time, TWIDDLE_LEAD cycles ahead,
    // for their twiddle lookup.
    localparam int unsigned STAGE_AT [6]   = '{STAGE1_AT, STAGE2_AT, STAGE3_AT, STAGE4_AT, STAGE5_AT, STAGE6_AT};
    localparam int unsigned STAGE_HALF [6] = '{32, 16, 8, 4, 2, 1};

    function automatic logic [6:0] next_index(input logic [6:0] index);
        return index == 7'(SLOT - 1) ? 7'd0 : index + 7'd1;
    endfunction

    function automatic logic [6:0] first_index(input logic [2:0] stage, input int unsigned lead);
        return 7'((2 * SLOT - (STAGE_AT[stage] + STAGE_HALF[stage] + 1) % SLOT + lead) % SLOT);
    endfunction

    logic [6:0] out_index [6];
    logic [6:0] lead_index [3];
    logic [5:0] pair;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < 6; k++) begin
                out_index[k] <= '0;
            end
            for (int k = 0; k < 3; k++) begin
                lead_index[k] <= '0;
            end
        end else if (!busy) begin
            if (fft_start) begin
                for (int k = 0; k < 6; k++) begin
                    out_index[k] <= first_index(3'(k), 0);
                end
                for (int k = 0; k < 3; k++) begin
                    lead_index[k] <= first_index(3'(k), TWIDDLE_LEAD);
                end
            end
        end else begin
            for (int k = 0; k < 6; k++) begin
                out_index[k] <= next_index(out_index[k]);
            end
            for (int k = 0; k < 3; k++) begin
                lead_index[k] <= next_index(lead_index[k]);
            end
        end
    end

    // A stage pairs its input with the delay line while the output index is
    // in the lower half of a block. Indexes 64 and up fall in the first
    // half of the next slot's block, where the delay line is filled.
    always_comb begin
        for (int k = 0; k < 6; k++) begin
            pair[k] = (out_index[k] & 7'(64 + STAGE_HALF[k])) == 7'd0;
        end
    end

    // TWIDDLES
    logic [4:0]  exponent [3];
    logic [31:0] twiddle1_next;
    logic [31:0] twiddle2_next;
    logic [31:0] twiddle1;
    logic [31:0] twiddle2;
    logic [2:0]  turn3;
    logic [1:0]  turn4;
    logic        rotate5;

    always_ff @(posedge clk) begin
        for (int k = 0; k < 3; k++) begin
            exponent[k] <= twiddle_exponent(lead_index[k], STAGE_HALF[k]);
        end
    end

    fft_twiddle_rom u_twiddle1 (
        .index (exponent[0]),
        .w     (twiddle1_next)
    );

    fft_twiddle_rom u_twiddle2 (
        .index (exponent[1]),
        .w     (twiddle2_next)
    );

    // The stage 4 multiplier takes the turn of a pair one cycle ahead of the
    // pair's difference.
    always_ff @(posedge clk) begin
        twiddle1 <= twiddle1_next;
        twiddle2 <= twiddle2_next;
        turn3    <= 3'(exponent[2] >> 2);
        turn4    <= out_index[3][1:0];
    end

    // W64^16 = -j is the only stage 5 twiddle other than 1.
    assign rotate5 = out_index[4][1:0] == 2'b11;

    // STAGES
    logic [63:0] tap1;
    logic [63:0] tap2;
    logic [63:0] tap3;
    logic [63:0] tap4;
    logic [31:0] tap5;
    logic [31:0] tap6;
    logic [31:0] back1;
    logic [31:0] back2;
    logic [31:0] back3;
    logic [31:0] back4;
    logic [31:0] stage1_out;
    logic [31:0] stage2_out;
    logic [31:0] stage3_out;
    logic [31:0] stage4_out;
    logic [31:0] stage5_out;
    logic [31:0] bin_word;

    fft_bfly #(.HALF(32), .LINE_TWIDDLE(6), .TAP_COPIES(2)) u_bfly1 (
        .clk    (clk),
        .pair   (pair[0]),
        .rotate (1'b0),
        .x      (stage_x),
        .tap    (tap1),
        .back   (back1),
        .y      (stage1_out)
    );

    fft_cmul u_cmul1 (
        .clk (clk),
        .v   (tap1),
        .w   (twiddle1),
        .y   (back1)
    );

    fft_bfly #(.HALF(16), .LINE_TWIDDLE(6), .TAP_COPIES(2)) u_bfly2 (
        .clk    (clk),
        .pair   (pair[1]),
        .rotate (1'b0),
        .x      (stage1_out),
        .tap    (tap2),
        .back   (back2),
        .y      (stage2_out)
    );

    fft_cmul u_cmul2 (
        .clk (clk),
        .v   (tap2),
        .w   (twiddle2),
        .y   (back2)
    );

    fft_bfly #(.HALF(8), .LINE_TWIDDLE(6), .TAP_COPIES(2)) u_bfly3 (
        .clk    (clk),
        .pair   (pair[2]),
        .rotate (1'b0),
        .x      (stage2_out),
        .tap    (tap3),
        .back   (back3),
        .y      (stage3_out)
    );

    fft_sixteenth_rotate u_rotate3 (
        .clk  (clk),
        .v    (tap3),
        .turn (turn3),
        .y    (back3)
    );

    fft_bfly #(.HALF(4), .FORWARD_DIFF(1'b1), .SUM_STAGES(3), .TAP_COPIES(2)) u_bfly4 (
        .clk    (clk),
        .pair   (pair[3]),
        .rotate (1'b0),
        .x      (stage3_out),
        .tap    (tap4),
        .back   (back4),
        .y      (stage4_out)
    );

    fft_eighth_rotate u_rotate4 (
        .clk  (clk),
        .v    (tap4),
        .turn (turn4),
        .y    (back4)
    );

    fft_bfly #(.HALF(2)) u_bfly5 (
        .clk    (clk),
        .pair   (pair[4]),
        .rotate (rotate5),
        .x      (stage4_out),
        .tap    (tap5),
        .back   (tap5),
        .y      (stage5_out)
    );

    fft_bfly #(.HALF(1), .FORWARD_DIFF(1'b1)) u_bfly6 (
        .clk    (clk),
        .pair   (pair[5]),
        .rotate (1'b0),
        .x      (stage5_out),
        .tap    (tap6),
        .back   (tap6),
        .y      (bin_word)
    );

    // Both RAMs take their write data from the last butterfly register.
    assign fr0_wdata = bin_word;
    assign fr1_wdata = bin_word;

endmodule
