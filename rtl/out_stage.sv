// Output stage: the cleaned-bin queue in the output RAM and the bin port.
module out_stage #(
    parameter int NUM_LANES = 4
) (
    input  logic                        clk,
    // rst_n also enables the queue checks, which hold no logic.
    /* verilator lint_off SYNCASYNCNET */
    input  logic                        rst_n,
    /* verilator lint_on SYNCASYNCNET */

    input  logic [NUM_LANES-1:0]        out_valid,
    input  logic [NUM_LANES-1:0][31:0]  out_word,
    output logic                        run,

    // u_out_ram
    output logic                        wr_en,
    output logic [7:0]                  wr_addr,
    output logic [31:0]                 wr_data,
    output logic                        rd_en,
    output logic [7:0]                  rd_addr,
    input  logic [31:0]                 rd_data,

    // bin port
    output logic                        bin_valid,
    input  logic                        bin_ready,
    output logic [23:0]                 bin_data,
    output logic [7:0]                  bin_rel,
    output logic [3:0]                  bin_stream,
    output logic [5:0]                  bin_index
);

    localparam int DEPTH = 256;
    localparam int AHEAD = 5;       // words read ahead of the output register

    // GROUP WRITES
    // The lanes load one word each for a bin together and hold it for at
    // least six cycles, so the words are written in lane order one a cycle.
    logic [NUM_LANES-1:0] pending;
    logic [NUM_LANES-1:0] waiting;
    logic [NUM_LANES-1:0] pick;
    logic [31:0]          pick_word;
    logic [3:0]           group_size;

    always_comb begin
        waiting    = pending | out_valid;
        pick       = '0;
        pick_word  = '0;
        group_size = '0;
        for (int l = NUM_LANES - 1; l >= 0; l--) begin
            if (waiting[l]) begin
                pick      = '0;
                pick[l]   = 1'b1;
                pick_word = out_word[l];
            end
        end
        for (int l = 0; l < NUM_LANES; l++) begin
            group_size = group_size + 4'(out_valid[l]);
        end
    end

    logic [8:0] write_ptr;              // one bit over the depth, so a full queue differs from an empty one

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending   <= '0;
            wr_en     <= 1'b0;
            write_ptr <= '0;
        end else begin
            pending <= waiting & ~pick;
            wr_en   <= |waiting;
            if (wr_en) begin
                write_ptr <= write_ptr + 9'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (|waiting) begin
            wr_data <= pick_word;
        end
    end

    assign wr_addr = write_ptr[7:0];

    // SPACE
    // A slot is taken when its group is announced and freed when its read is
    // issued. Lanes form a group at most every six enabled cycles, so keeping
    // room for one more group covers the group that may form while run is
    // still high. Reads of the current cycle are left out so that bin_ready
    // does not reach run.
    logic [8:0] used;
    logic       read_issue;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            used <= '0;
            run  <= 1'b1;
        end else begin
            used <= used + 9'(group_size) - 9'(rd_en);
            run  <= 32'(used) + 32'(group_size) - 32'(rd_en) + NUM_LANES <= DEPTH;
        end
    end

    // READ AHEAD
    // A read returns its word three cycles after rd_en. Reads are issued
    // without regard to this cycle's pop, to keep bin_ready off that path, so
    // five words in flight or in the read-ahead buffer send one a cycle.
    logic [8:0]  read_ptr;
    logic        read_wait;
    logic        read_push;
    logic [31:0] ahead_word [AHEAD];
    logic [2:0]  ahead_head;
    logic [2:0]  ahead_tail;
    logic [2:0]  ahead_count;
    logic [2:0]  in_flight;
    logic        valid_held;           // equal copy of bin_valid
    logic        load;
    logic        pop;
    logic [31:0] head_word;

    assign load       = bin_ready || !valid_held;
    assign pop        = load && ahead_count != 3'd0;
    assign in_flight  = 3'(rd_en) + 3'(read_wait) + 3'(read_push);
    assign read_issue = write_ptr != read_ptr && ahead_count + in_flight < 3'(AHEAD);

    always_comb begin
        head_word = ahead_word[0];
        for (int i = 1; i < AHEAD; i++) begin
            if (ahead_head == 3'(i)) begin
                head_word = ahead_word[i];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_en       <= 1'b0;
            read_ptr    <= '0;
            read_wait   <= 1'b0;
            read_push   <= 1'b0;
            ahead_head  <= '0;
            ahead_tail  <= '0;
            ahead_count <= '0;
        end else begin
            rd_en     <= read_issue;
            read_wait <= rd_en;
            read_push <= read_wait;
            if (read_issue) begin
                read_ptr <= read_ptr + 9'd1;
            end
            if (read_push) begin
                ahead_tail <= (ahead_tail == 3'(AHEAD - 1)) ? 3'd0 : ahead_tail + 3'd1;
            end
            if (pop) begin
                ahead_head <= (ahead_head == 3'(AHEAD - 1)) ? 3'd0 : ahead_head + 3'd1;
            end
            ahead_count <= ahead_count + 3'(read_push) - 3'(pop);
        end
    end

    always_ff @(posedge clk) begin
        if (read_issue) begin
            rd_addr <= read_ptr[7:0];
        end
        for (int i = 0; i < AHEAD; i++) begin
            if (read_push && ahead_tail == 3'(i)) begin
                ahead_word[i] <= rd_data;
            end
        end
    end

    // BIN PORT
    // bin_ready loads the output register directly, so no bin is lost or sent
    // twice when ready falls. Stream and bin follow the queue order: rounds of
    // NUM_LANES streams, bin-major, then lane. The load logic reads an equal
    // copy of bin_valid, so that every bin output register drives its pin
    // through a buffer only.
    logic [3:0] next_base;          // first stream of the round being sent
    logic [2:0] next_lane;
    logic [5:0] next_bin;
    logic [4:0] round_lanes;
    logic [4:0] streams_left;

    assign streams_left = 5'd16 - 5'(next_base);
    assign round_lanes  = (streams_left < 5'(NUM_LANES)) ? streams_left : 5'(NUM_LANES);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bin_valid  <= 1'b0;
            valid_held <= 1'b0;
            next_base  <= '0;
            next_lane  <= '0;
            next_bin   <= '0;
        end else if (load) begin
            bin_valid  <= pop;
            valid_held <= pop;
            if (pop) begin
                next_lane <= next_lane + 3'd1;
                if (5'(next_lane) == round_lanes - 5'd1) begin
                    next_lane <= '0;
                    next_bin  <= next_bin + 6'd1;
                    if (next_bin == 6'd63) begin
                        next_base <= (round_lanes == 5'(NUM_LANES) && streams_left != 5'(NUM_LANES))
                                     ? next_base + 4'(NUM_LANES) : 4'd0;
                    end
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (pop) begin
            bin_data   <= head_word[23:0];
            bin_rel    <= head_word[31:24];
            bin_stream <= next_base + 4'(next_lane);
            bin_index  <= next_bin;
        end
    end

    // CHECKS
    a_no_overrun: assert property (@(posedge clk) rst_n |-> used <= 9'(DEPTH));
    a_group_spacing: assert property (@(posedge clk)
        rst_n && |out_valid |-> pending == '0);
    a_valid_copy: assert property (@(posedge clk) bin_valid == valid_held);

endmodule
