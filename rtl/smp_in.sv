// Sample port with a two-entry skid buffer and stream and symbol framing.
module smp_in (
    input  logic        clk,
    // rst_n also enables the port checks, which hold no logic.
    /* verilator lint_off SYNCASYNCNET */
    input  logic        rst_n,
    /* verilator lint_on SYNCASYNCNET */

    input  logic        smp_valid,
    output logic        smp_ready,
    input  logic [31:0] smp_data,
    input  logic [3:0]  smp_stream,
    input  logic        smp_sos,

    input  logic        stall,             // time buffer still held by the lanes

    output logic        s_valid,
    output logic [31:0] s_data,
    output logic [3:0]  s_stream,
    output logic [6:0]  s_index,
    output logic [1:0]  s_sym_mod3,
    output logic        s_sym_mod2,
    output logic        s_first,
    output logic        frame_err
);

    localparam int unsigned LAST_INDEX = 74;

    // SKID BUFFER
    logic [31:0] entry_data   [2];
    logic [3:0]  entry_stream [2];
    logic        entry_sos    [2];
    logic [1:0]  count;
    logic        wr_ptr;
    logic        rd_ptr;
    logic        push;
    logic        pop;
    logic [1:0]  count_next;

    // The port takes its ready from a register of its own, and the buffer
    // from an equal copy, so that smp_ready reaches its pin through a buffer
    // only.
    logic ready;

    assign push = smp_valid & ready;

    // The free entry is loaded whenever ready is high, so the port data
    // enables depend on flops only and smp_valid fans out to control alone.
    always_ff @(posedge clk) begin
        if (ready) begin
            entry_data[wr_ptr]   <= smp_data;
            entry_stream[wr_ptr] <= smp_stream;
            entry_sos[wr_ptr]    <= smp_sos;
        end
    end

    assign count_next = count + {1'b0, push} - {1'b0, pop};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count     <= 2'd0;
            wr_ptr    <= 1'b0;
            rd_ptr    <= 1'b0;
            ready     <= 1'b0;
            smp_ready <= 1'b0;
        end else begin
            count     <= count_next;
            ready     <= (count_next != 2'd2);
            smp_ready <= (count_next != 2'd2);
            if (push) begin
                wr_ptr <= ~wr_ptr;
            end
            if (pop) begin
                rd_ptr <= ~rd_ptr;
            end
        end
    end

    // FRAMING
    logic        head_valid;
    logic [31:0] head_data;
    logic [3:0]  head_stream;
    logic        head_sos;
    logic        framed;
    logic [3:0]  next_stream;
    logic [6:0]  next_index;
    logic [1:0]  next_mod3;
    logic        next_mod2;
    logic        next_first;
    logic        discard;
    logic        take;
    logic        expect_sos;
    logic        mismatch;

    assign head_valid  = (count != 2'd0);
    assign head_data   = entry_data[rd_ptr];
    assign head_stream = entry_stream[rd_ptr];
    assign head_sos    = entry_sos[rd_ptr];

    // Samples before the first start of symbol are dropped at full rate.
    // Framed samples enter at most every second cycle because the delay
    // line needs a read and a write for each one.
    assign discard = head_valid & ~framed & ~head_sos;
    assign take    = head_valid & ~discard & ~s_valid & ~(framed & stall);
    assign pop     = discard | take;

    assign expect_sos = (next_stream == 4'd0) && (next_index == 7'd0);
    assign mismatch   = framed ? ((head_stream != next_stream) || (head_sos != expect_sos))
                               : (head_stream != 4'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            framed      <= 1'b0;
            next_stream <= 4'd0;
            next_index  <= 7'd0;
            next_mod3   <= 2'd0;
            next_mod2   <= 1'b0;
            next_first  <= 1'b1;
        end else if (take) begin
            framed      <= 1'b1;
            next_stream <= next_stream + 4'd1;
            if (next_stream == 4'd15) begin
                if (next_index == 7'(LAST_INDEX)) begin
                    next_index <= 7'd0;
                    next_mod3  <= (next_mod3 == 2'd2) ? 2'd0 : next_mod3 + 2'd1;
                    next_mod2  <= ~next_mod2;
                    next_first <= 1'b0;
                end else begin
                    next_index <= next_index + 7'd1;
                end
            end
        end
    end

    // SAMPLE OUTPUT
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s_valid    <= 1'b0;
            s_data     <= 32'd0;
            s_stream   <= 4'd0;
            s_index    <= 7'd0;
            s_sym_mod3 <= 2'd0;
            s_sym_mod2 <= 1'b0;
            s_first    <= 1'b0;
            frame_err  <= 1'b0;
        end else begin
            s_valid   <= take;
            frame_err <= take & mismatch;
            if (take) begin
                s_data     <= head_data;
                s_stream   <= next_stream;
                s_index    <= next_index;
                s_sym_mod3 <= next_mod3;
                s_sym_mod2 <= next_mod2;
                s_first    <= next_first;
            end
        end
    end

    // ASSERTIONS
    always @(posedge clk) begin
        if (rst_n) begin
            assert (count <= 2'd2)
                else $error("smp_in: skid buffer count %0d", count);
            assert (!(s_valid && take))
                else $error("smp_in: samples in consecutive cycles");
            assert (smp_ready == ready)
                else $error("smp_in: port ready and its copy differ");
        end
    end

endmodule
