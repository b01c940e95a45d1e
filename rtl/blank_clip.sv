// Delay line, pulse blanking, clipping and time-buffer writes.
module blank_clip (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        s_valid,
    input  logic [31:0] s_data,
    input  logic [3:0]  s_stream,
    input  logic [6:0]  s_index,
    input  logic        s_sym_mod2,
    input  logic        s_first,
    output logic        stall,

    input  logic        bl_valid,
    input  logic [3:0]  bl_stream,
    input  logic [6:0]  bl_c1,
    input  logic [6:0]  bl_c2,

    input  logic [3:0]  blank_w,
    input  logic [14:0] clip,

    output logic        dly_en,
    output logic        dly_we,
    output logic [8:0]  dly_addr,
    output logic [31:0] dly_wdata,
    input  logic [31:0] dly_rdata,

    output logic        tw_valid,
    output logic        tw_buf,
    output logic        tw_ram_odd,
    output logic [8:0]  tw_addr,
    output logic [31:0] tw_data,
    output logic        tbuf_done,
    output logic        tbuf_done_buf,
    input  logic [1:0]  tbuf_busy
);

    localparam int unsigned STREAMS      = 16;
    localparam int unsigned DELAY        = 32;
    localparam int unsigned PREFIX       = 11;
    localparam int unsigned LAST_INDEX   = 74;

    // The sample leaving the delay line on arrival index i is index i-32 of
    // the same symbol for i >= 32, else index i+43 of the symbol before.
    function automatic logic writes_buffer(input logic [6:0] index, input logic first);
        if (index >= 7'(DELAY)) begin
            return index >= 7'(DELAY + PREFIX);
        end
        return !first;
    endfunction

    function automatic logic target_buffer(input logic [6:0] index, input logic mod2);
        return (index >= 7'(DELAY)) ? mod2 : !mod2;
    endfunction

    // DELAY SLOT
    // All streams share the sample count n, so one slot counter serves them.
    logic [4:0] slot;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot <= 5'd0;
        end else if (s_valid && (s_stream == 4'd15)) begin
            slot <= slot + 5'd1;
        end
    end

    // DELAY LINE ACCESS
    // Read the slot in the cycle after arrival and write the new sample into
    // it in the cycle after that. Samples come at most every second cycle.
    logic valid1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dly_en    <= 1'b0;
            dly_we    <= 1'b0;
            dly_addr  <= 9'd0;
            dly_wdata <= 32'd0;
        end else begin
            dly_en    <= s_valid | valid1;
            dly_we    <= valid1;
            if (s_valid) begin
                dly_addr  <= {s_stream, slot};
                dly_wdata <= s_data;
            end
        end
    end

    // BLANK MASKS
    // Bit j of a stream's mask stands for the sample j arrivals back, so a
    // pair event maps to fixed bits and each arrival shifts the mask by one.
    logic [DELAY-1:0] mask [STREAMS];
    logic             event_valid;
    logic [3:0]       event_stream;
    logic [DELAY-1:0] event_mask;
    logic [DELAY-1:0] hit_mask;
    logic signed [8:0] low1;
    logic signed [8:0] high1;
    logic signed [8:0] low2;
    logic signed [8:0] high2;

    assign low1  = 9'(bl_c1) - 9'(blank_w);
    assign high1 = 9'(bl_c1) + 9'(blank_w);
    assign low2  = 9'(bl_c2) - 9'(blank_w);
    assign high2 = 9'(bl_c2) + 9'(blank_w);

    always_comb begin
        for (int j = 0; j < int'(DELAY); j++) begin
            hit_mask[j] = ((9'(2 * j) >= low1) && (9'(2 * j) <= high1))
                        || ((9'(2 * j) >= low2) && (9'(2 * j) <= high2));
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_valid  <= 1'b0;
            event_stream <= 4'd0;
            event_mask   <= '0;
        end else begin
            event_valid <= bl_valid;
            if (bl_valid) begin
                event_stream <= bl_stream;
                event_mask   <= hit_mask;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int s = 0; s < int'(STREAMS); s++) begin
                mask[s] <= '0;
            end
        end else begin
            for (int s = 0; s < int'(STREAMS); s++) begin
                if (s_valid && (s_stream == 4'(s))) begin
                    mask[s] <= {mask[s][DELAY-2:0], 1'b0};
                end else if (event_valid && (event_stream == 4'(s))) begin
                    mask[s] <= mask[s] | event_mask;
                end
            end
        end
    end

    // DELAYED SAMPLE POSITION
    logic       valid2;
    logic       valid3;
    logic       blank1;
    logic       blank2;
    logic       blank3;
    logic       write1;
    logic       write2;
    logic       write3;
    logic       buf1;
    logic       buf2;
    logic       buf3;
    logic [3:0] stream1;
    logic [3:0] stream2;
    logic [3:0] stream3;
    logic [5:0] offset1;
    logic [5:0] offset2;
    logic [5:0] offset3;
    logic [5:0] offset_now;

    // Data sample index of the delayed sample, i - 43 or i + 32 mod 64.
    assign offset_now = (s_index >= 7'(DELAY)) ? 6'(s_index - 7'(DELAY + PREFIX)) : 6'(s_index + 7'(DELAY));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid1 <= 1'b0;
            valid2 <= 1'b0;
            valid3 <= 1'b0;
        end else begin
            valid1 <= s_valid;
            valid2 <= valid1;
            valid3 <= valid2;
        end
    end

    always_ff @(posedge clk) begin
        if (s_valid) begin
            blank1  <= mask[s_stream][DELAY-1];
            write1  <= writes_buffer(s_index, s_first);
            buf1    <= target_buffer(s_index, s_sym_mod2);
            stream1 <= s_stream;
            offset1 <= offset_now;
        end
        blank2  <= blank1;
        write2  <= write1;
        buf2    <= buf1;
        stream2 <= stream1;
        offset2 <= offset1;
        blank3  <= blank2;
        write3  <= write2;
        buf3    <= buf2;
        stream3 <= stream2;
        offset3 <= offset2;
    end

    // BLANK AND CLIP
    // The read data of the slot is in the capture register two cycles after
    // the read request, which is the third cycle after arrival.
    logic signed [15:0] delayed_i;
    logic signed [15:0] delayed_q;
    logic signed [15:0] clip_high;
    logic signed [15:0] clip_low;
    logic signed [15:0] clean_i;
    logic signed [15:0] clean_q;

    assign delayed_i = dly_rdata[15:0];
    assign delayed_q = dly_rdata[31:16];
    assign clip_high = {1'b0, clip};
    assign clip_low  = -clip_high;

    always_comb begin
        clean_i = delayed_i;
        if (delayed_i > clip_high) begin
            clean_i = clip_high;
        end else if (delayed_i < clip_low) begin
            clean_i = clip_low;
        end
        clean_q = delayed_q;
        if (delayed_q > clip_high) begin
            clean_q = clip_high;
        end else if (delayed_q < clip_low) begin
            clean_q = clip_low;
        end
    end

    // TIME BUFFER WRITE
    logic last_write;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tw_valid      <= 1'b0;
            tw_buf        <= 1'b0;
            tw_ram_odd    <= 1'b0;
            tw_addr       <= 9'd0;
            tw_data       <= 32'd0;
            last_write    <= 1'b0;
            tbuf_done     <= 1'b0;
            tbuf_done_buf <= 1'b0;
        end else begin
            tw_valid   <= valid3 & write3;
            last_write <= valid3 && write3 && (stream3 == 4'd15) && (offset3 == 6'd63);
            tbuf_done  <= last_write;
            if (valid3 && write3) begin
                tw_buf     <= buf3;
                tw_ram_odd <= stream3[0];
                tw_addr    <= {stream3[3:1], offset3};
                tw_data    <= blank3 ? 32'd0 : {clean_q, clean_i};
            end
            if (last_write) begin
                tbuf_done_buf <= tw_buf;
            end
        end
    end

    // TIME BUFFER STALL
    // Predict the position of the next sample from the last one, so the
    // registered stall is in time for the next sample two cycles later.
    logic [6:0] last_index;
    logic       last_mod2;
    logic       last_first;
    logic       last_stream15;
    logic       last_seen;
    logic [6:0] pos_index;
    logic       pos_mod2;
    logic       pos_first;
    logic       pos_stream15;
    logic [6:0] next_index;
    logic       next_mod2;
    logic       next_first;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_index    <= 7'd0;
            last_mod2     <= 1'b0;
            last_first    <= 1'b1;
            last_stream15 <= 1'b0;
            last_seen     <= 1'b0;
        end else if (s_valid) begin
            last_index    <= s_index;
            last_mod2     <= s_sym_mod2;
            last_first    <= s_first;
            last_stream15 <= (s_stream == 4'd15);
            last_seen     <= 1'b1;
        end
    end

    assign pos_index    = s_valid ? s_index : last_index;
    assign pos_mod2     = s_valid ? s_sym_mod2 : last_mod2;
    assign pos_first    = s_valid ? s_first : last_first;
    assign pos_stream15 = s_valid ? (s_stream == 4'd15) : last_stream15;

    always_comb begin
        next_index = pos_index;
        next_mod2  = pos_mod2;
        next_first = pos_first;
        if (pos_stream15) begin
            if (pos_index == 7'(LAST_INDEX)) begin
                next_index = 7'd0;
                next_mod2  = !pos_mod2;
                next_first = 1'b0;
            end else begin
                next_index = pos_index + 7'd1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stall <= 1'b0;
        end else begin
            stall <= (s_valid || last_seen)
                     && writes_buffer(next_index, next_first)
                     && tbuf_busy[target_buffer(next_index, next_mod2)];
        end
    end

    // ASSERTIONS
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(s_valid && valid1))
                else $error("blank_clip: sample arrived during a delay line access");
            assert (!(tw_valid && tbuf_busy[tw_buf]))
                else $error("blank_clip: write into a time buffer held by the lanes");
        end
    end

endmodule
