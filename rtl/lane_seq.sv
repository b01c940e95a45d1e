// Lockstep command sequencer of the bin lanes: five passes over the bins of one round of streams.
module lane_seq (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          run,
    input  logic          start,           // level, taken when idle
    input  logic [527:0]  gain_flat,       // GAIN[0..32], 16 bits each

    output logic          busy,
    output logic          pairs_free,      // the lanes' pair lists may be reloaded

    output logic          cmd_valid,
    output logic          cmd_proj,
    output logic [2:0]    cmd_pair,
    output logic          cmd_first,
    output logic          cmd_last,
    output logic [5:0]    cmd_bin,
    output logic [15:0]   cmd_gain,

    output logic          dec_valid,
    output logic          dec_sub,
    output logic          dec_out,
    output logic          dec_null,

    output logic          yh_valid,
    output logic [1:0]    yh_slot,
    output logic [5:0]    yh_bin
);

    // Pass 1 has two leading slots without products, so the first decision is
    // ready when the first projection needs its residual. Passes 2 to 4 are
    // half-slots S0, S1, P0, S2, P1, ... S63, P62, P63 of six products each,
    // with one idle cycle after S0 and one after P62, because a bin's residual
    // is ready only 8 cycles after its last subtraction command.
    localparam logic [6:0] LAST_SLOT_FIRST = 7'd65;
    localparam logic [6:0] LAST_SLOT_FUSED = 7'd127;
    localparam logic [6:0] LAST_SLOT_FINAL = 7'd63;
    localparam logic [4:0] TAIL_LAST       = 5'd16;

    // Delays from a bin's last subtraction command to its decision command and
    // to the reads of its Y[k] and H[k], lane slot j read at 2 + j.
    localparam int DEC_DELAY = 7;
    localparam int READ_DELAY = 2;

    typedef enum logic [1:0] {
        SEQ_IDLE,
        SEQ_PASS,
        SEQ_GAP,
        SEQ_TAIL
    } seq_state_t;

    seq_state_t state;
    logic [2:0] pass;               // 0 to 4
    logic [6:0] slot;
    logic [2:0] step;               // pair index within a slot
    logic [4:0] wait_count;

    // SLOT DECODE
    logic       op_valid;
    logic       op_proj;
    logic [5:0] op_bin;
    logic       sum_event;          // last subtraction of a bin, real or implied
    logic [5:0] sum_bin;
    logic [6:0] last_slot;
    logic [2:0] last_step;

    always_comb begin
        case (pass)
            3'd0:    last_slot = LAST_SLOT_FIRST;
            3'd4:    last_slot = LAST_SLOT_FINAL;
            default: last_slot = LAST_SLOT_FUSED;
        endcase
    end

    always_comb begin
        if (pass != 3'd0 && pass != 3'd4 && (slot == 7'd0 || slot == 7'd126)) begin
            last_step = 3'd6;
        end else begin
            last_step = 3'd5;
        end
    end

    always_comb begin
        op_valid  = 1'b0;
        op_proj   = 1'b0;
        op_bin    = '0;
        sum_event = 1'b0;
        sum_bin   = '0;
        if (state == SEQ_PASS) begin
            case (pass)
                3'd0: begin
                    op_valid  = slot >= 7'd2;
                    op_proj   = 1'b1;
                    op_bin    = slot[5:0] - 6'd2;
                    sum_event = slot <= 7'd63 && step == 3'd4;
                    sum_bin   = slot[5:0];
                end
                3'd4: begin
                    op_valid  = 1'b1;
                    op_bin    = slot[5:0];
                    sum_event = step == 3'd5;
                    sum_bin   = slot[5:0];
                end
                default: begin
                    op_valid = step != 3'd6;
                    if (slot == 7'd0) begin
                        op_bin = 6'd0;
                    end else if (slot == LAST_SLOT_FUSED) begin
                        op_proj = 1'b1;
                        op_bin  = 6'd63;
                    end else if (slot[0]) begin
                        op_bin = slot[6:1] + 6'd1;
                    end else begin
                        op_proj = 1'b1;
                        op_bin  = slot[6:1] - 6'd1;
                    end
                    sum_event = !op_proj && step == 3'd5;
                    sum_bin   = op_bin;
                end
            endcase
        end
    end

    // SEQUENCE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state      <= SEQ_IDLE;
            pass       <= '0;
            slot       <= '0;
            step       <= '0;
            wait_count <= '0;
        end else if (run) begin
            case (state)
                SEQ_IDLE: begin
                    if (start) begin
                        state <= SEQ_PASS;
                        pass  <= '0;
                        slot  <= '0;
                        step  <= '0;
                    end
                end
                SEQ_PASS: begin
                    step <= (step == last_step) ? 3'd0 : step + 3'd1;
                    if (step == last_step) begin
                        slot <= slot + 7'd1;
                        if (slot == last_slot) begin
                            slot       <= '0;
                            wait_count <= '0;
                            state      <= (pass == 3'd4) ? SEQ_TAIL : SEQ_GAP;
                            pass       <= pass + 3'd1;
                        end
                    end
                end
                SEQ_GAP: begin
                    // Two idle cycles let the last amplitude reach the operand select.
                    wait_count <= wait_count + 5'd1;
                    if (wait_count == 5'd1) begin
                        state <= SEQ_PASS;
                    end
                end
                default: begin
                    // The tail covers the last bin's decision and output word.
                    wait_count <= wait_count + 5'd1;
                    if (wait_count == TAIL_LAST) begin
                        state <= SEQ_IDLE;
                    end
                end
            endcase
        end
    end

    assign busy       = state != SEQ_IDLE;
    assign pairs_free = state == SEQ_IDLE || (state == SEQ_TAIL && wait_count >= 5'd2);

    // GAIN LOOKUP
    // G[k] = GAIN[k] for k <= 32 and GAIN[64 - k] above.
    logic [5:0]  gain_index;
    logic [15:0] gain_value;

    always_comb begin
        gain_index = (op_bin > 6'd32) ? 6'd0 - op_bin : op_bin;
        gain_value = '0;
        for (int i = 0; i <= 32; i++) begin
            if (gain_index == 6'(i)) begin
                gain_value = gain_flat[i * 16 +: 16];
            end
        end
    end

    // BIN EVENTS
    logic       event_valid [DEC_DELAY];
    logic [5:0] event_bin [DEC_DELAY];
    logic       event_sub [DEC_DELAY];
    logic       event_out [DEC_DELAY];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < DEC_DELAY; i++) begin
                event_valid[i] <= 1'b0;
            end
        end else if (run) begin
            event_valid[0] <= sum_event;
            for (int i = 1; i < DEC_DELAY; i++) begin
                event_valid[i] <= event_valid[i-1];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (run) begin
            event_bin[0] <= sum_bin;
            event_sub[0] <= pass != 3'd0;
            event_out[0] <= pass == 3'd4;
            for (int i = 1; i < DEC_DELAY; i++) begin
                event_bin[i] <= event_bin[i-1];
                event_sub[i] <= event_sub[i-1];
                event_out[i] <= event_out[i-1];
            end
        end
    end

    // BROADCAST REGISTERS
    logic [5:0] dec_bin;
    logic       read_now;
    logic [1:0] read_slot;
    logic [5:0] read_bin;

    assign dec_bin = event_bin[DEC_DELAY-1];

    always_comb begin
        read_now  = 1'b0;
        read_slot = '0;
        read_bin  = '0;
        for (int j = 0; j < 3; j++) begin
            if (event_valid[READ_DELAY - 1 + j]) begin
                read_now  = 1'b1;
                read_slot = 2'(j);
                read_bin  = event_bin[READ_DELAY - 1 + j];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_valid <= 1'b0;
            dec_valid <= 1'b0;
            yh_valid  <= 1'b0;
        end else if (run) begin
            cmd_valid <= op_valid;
            dec_valid <= event_valid[DEC_DELAY-1];
            yh_valid  <= read_now;
        end
    end

    always_ff @(posedge clk) begin
        if (run) begin
            cmd_proj  <= op_proj;
            cmd_pair  <= step;
            cmd_first <= op_bin == 6'd0;
            cmd_last  <= op_bin == 6'd63;
            cmd_bin   <= op_bin;
            cmd_gain  <= gain_value;
            dec_sub   <= event_sub[DEC_DELAY-1];
            dec_out   <= event_out[DEC_DELAY-1];
            dec_null  <= dec_bin == 6'd0 || (dec_bin >= 6'd26 && dec_bin <= 6'd38);
            yh_slot   <= read_slot;
            yh_bin    <= read_bin;
        end
    end

endmodule
