// Register port handshake between cfg_clk and clk, register bank and gain table.
module pim_regs #(
    parameter int unsigned NUM_LANES = 4
) (
    // Each reset is also sampled as data by the other domain's synchronizer.
    /* verilator lint_off SYNCASYNCNET */
    input  logic         clk,
    input  logic         rst_n,
    input  logic         cfg_clk,
    input  logic         cfg_rst_n,
    /* verilator lint_on SYNCASYNCNET */

    input  logic         cfg_req,
    input  logic         cfg_we,
    input  logic [9:0]   cfg_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0]  cfg_wdata,     // no field above bit 18
    /* verilator lint_on UNUSEDSIGNAL */
    output logic         cfg_ack,
    output logic [31:0]  cfg_rdata,

    input  logic         frame_err,
    input  logic         pair_ovf,
    input  logic         symbols_done,

    output logic         det_en,
    output logic [18:0]  thresh,
    output logic [3:0]   blank_w,
    output logic [14:0]  clip,
    output logic [4:0]   proj_shift,
    output logic [4:0]   rel_shift,
    output logic [15:0]  norm_x,
    output logic [15:0]  norm_y,
    output logic [15:0]  norm_1,
    output logic [527:0] gain_flat
);

    localparam int unsigned GAINS = 33;

    localparam logic [9:0] ADDR_ID      = 10'h000;
    localparam logic [9:0] ADDR_CTRL    = 10'h001;
    localparam logic [9:0] ADDR_STATUS  = 10'h002;
    localparam logic [9:0] ADDR_THRESH  = 10'h003;
    localparam logic [9:0] ADDR_BLANK   = 10'h004;
    localparam logic [9:0] ADDR_CLIP    = 10'h005;
    localparam logic [9:0] ADDR_SHIFTS  = 10'h006;
    localparam logic [9:0] ADDR_NORM_X  = 10'h008;
    localparam logic [9:0] ADDR_NORM_Y  = 10'h009;
    localparam logic [9:0] ADDR_NORM_1  = 10'h00A;
    localparam logic [9:0] ADDR_SYMBOLS = 10'h00C;
    localparam logic [9:0] ADDR_GAIN    = 10'h040;

    // REGISTER PORT SIDE
    // Address, write data and direction are taken when the request rises and
    // held by the four-phase protocol, so the core side reads them as stable
    // data once the synchronized request is seen. They carry no reset.
    logic        req_port;
    logic        ack_sync;
    logic        core_up_port;
    logic        ack_seen;
    logic        hold_we;
    logic [9:0]  hold_addr;
    logic [18:0] hold_wdata;      // widest field is THRESH
    logic        ack_core;
    logic [31:0] read_data;

    always_ff @(posedge cfg_clk) begin
        if (cfg_req && !req_port && !cfg_ack) begin
            hold_we    <= cfg_we;
            hold_addr  <= cfg_addr;
            hold_wdata <= cfg_wdata[18:0];
        end
    end

    // A core reset reaches this side through its own synchronizer and masks
    // the acknowledge, so no acknowledge is built from a core in reset.
    pim_sync2 u_ack_sync (
        .clk   (cfg_clk),
        .rst_n (cfg_rst_n),
        .d     (ack_core),
        .q     (ack_sync)
    );

    pim_sync2 u_core_rst_sync (
        .clk   (cfg_clk),
        .rst_n (cfg_rst_n),
        .d     (rst_n),
        .q     (core_up_port)
    );

    assign ack_seen = ack_sync & core_up_port;

    // An acknowledge that was given stays until the request falls, even if
    // the core resets in between, so the four phases are always completed.
    always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            req_port <= 1'b0;
            cfg_ack  <= 1'b0;
        end else begin
            req_port <= cfg_req;
            if (!cfg_ack && req_port && ack_seen) begin
                cfg_ack <= 1'b1;
            end else if (cfg_ack && !req_port && !ack_seen) begin
                cfg_ack <= 1'b0;
            end
        end
    end

    always_ff @(posedge cfg_clk) begin
        if (!cfg_ack && req_port && ack_seen && !hold_we) begin
            cfg_rdata <= read_data;
        end
    end

    // CORE SIDE HANDSHAKE
    logic req_core;
    logic port_up_core;
    logic access;

    pim_sync2 u_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (req_port),
        .q     (req_core)
    );

    pim_sync2 u_port_rst_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (cfg_rst_n),
        .q     (port_up_core)
    );

    assign access = req_core & port_up_core & ~ack_core;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack_core <= 1'b0;
        end else if (!req_core || !port_up_core) begin
            ack_core <= 1'b0;
        end else if (access) begin
            ack_core <= 1'b1;
        end
    end

    // REGISTER BANK
    logic        write;
    logic [1:0]  status;
    logic [15:0] symbols;
    logic [15:0] gain [GAINS];
    logic [9:0]  gain_offset;

    assign write       = access & hold_we;
    assign gain_offset = hold_addr - ADDR_GAIN;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            det_en     <= 1'b1;
            thresh     <= 19'h04000;
            blank_w    <= 4'h4;
            clip       <= 15'h7FFF;
            proj_shift <= 5'h0F;
            rel_shift  <= 5'h0C;
            norm_x     <= 16'h1000;
            norm_y     <= 16'h1000;
            norm_1     <= 16'h2000;
        end else if (write) begin
            case (hold_addr)
                ADDR_CTRL:   det_en     <= hold_wdata[0];
                ADDR_THRESH: thresh     <= hold_wdata[18:0];
                ADDR_BLANK:  blank_w    <= hold_wdata[3:0];
                ADDR_CLIP:   clip       <= hold_wdata[14:0];
                ADDR_SHIFTS: begin
                    proj_shift <= hold_wdata[4:0];
                    rel_shift  <= hold_wdata[12:8];
                end
                ADDR_NORM_X: norm_x     <= hold_wdata[15:0];
                ADDR_NORM_Y: norm_y     <= hold_wdata[15:0];
                ADDR_NORM_1: norm_1     <= hold_wdata[15:0];
                default: ;
            endcase
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < int'(GAINS); k++) begin
                gain[k] <= 16'd0;
            end
        end else begin
            for (int k = 0; k < int'(GAINS); k++) begin
                if (write && (gain_offset == 10'(k))) begin
                    gain[k] <= hold_wdata[15:0];
                end
            end
        end
    end

    always_comb begin
        for (int k = 0; k < int'(GAINS); k++) begin
            gain_flat[16 * k +: 16] = gain[k];
        end
    end

    // STATUS AND SYMBOL COUNT
    // A flag raised in the cycle of a write-one-to-clear stays set.
    logic [1:0] status_clear;
    logic [1:0] status_set;

    assign status_clear = (write && (hold_addr == ADDR_STATUS)) ? hold_wdata[1:0] : 2'b00;
    assign status_set   = {pair_ovf, frame_err};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status  <= 2'b00;
            symbols <= 16'd0;
        end else begin
            status <= (status & ~status_clear) | status_set;
            if (symbols_done) begin
                symbols <= symbols + 16'd1;
            end
        end
    end

    // READ
    logic [31:0] read_mux;
    logic [7:0]  revision;

`ifdef PIM_REVISION_2
    assign revision = 8'h02;
`else
    assign revision = 8'h01;
`endif

    always_comb begin
        read_mux = 32'd0;
        case (hold_addr)
            ADDR_ID:      read_mux = {16'h504D, revision, 8'(NUM_LANES)};
            ADDR_CTRL:    read_mux = {31'd0, det_en};
            ADDR_STATUS:  read_mux = {30'd0, status};
            ADDR_THRESH:  read_mux = {13'd0, thresh};
            ADDR_BLANK:   read_mux = {28'd0, blank_w};
            ADDR_CLIP:    read_mux = {17'd0, clip};
            ADDR_SHIFTS:  read_mux = {19'd0, rel_shift, 3'd0, proj_shift};
            ADDR_NORM_X:  read_mux = {16'd0, norm_x};
            ADDR_NORM_Y:  read_mux = {16'd0, norm_y};
            ADDR_NORM_1:  read_mux = {16'd0, norm_1};
            ADDR_SYMBOLS: read_mux = {16'd0, symbols};
            default: begin
                if (gain_offset < 10'(GAINS)) begin
                    read_mux = {16'd0, gain[gain_offset[5:0]]};
                end
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (access && !hold_we) begin
            read_data <= read_mux;
        end
    end

endmodule
