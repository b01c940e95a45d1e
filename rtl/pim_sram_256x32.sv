// Two-port wrapper of the 256x32 SRAM macro: writes on port 0, captured reads on port 1.
module pim_sram_256x32 (
    input  logic        clk,
    input  logic        wr_en,
    input  logic [7:0]  wr_addr,
    input  logic [31:0] wr_data,
    input  logic        rd_en,
    input  logic [7:0]  rd_addr,
    output logic [31:0] rd_data
);

    logic [7:0]  wr_addr_n;
    logic [7:0]  rd_addr_n;
    logic [7:0]  macro_addr0;
    logic [7:0]  macro_addr1;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] macro_dout0;          // port not read
    /* verilator lint_on UNUSEDSIGNAL */
    logic [31:0] macro_dout1;
    logic        read_pending;

    // ADDRESS PIN DRIVERS
    // The macro allows 40 ps of slew on its address pins, so each pin gets its
    // own strong inverter that the layout places beside the pin.
    assign wr_addr_n = ~wr_addr;
    assign rd_addr_n = ~rd_addr;

    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : g_addr_drv
            sky130_fd_sc_hd__inv_12 u_addr0_drv (
                .A (wr_addr_n[i]),
                .Y (macro_addr0[i])
            );
            sky130_fd_sc_hd__inv_12 u_addr1_drv (
                .A (rd_addr_n[i]),
                .Y (macro_addr1[i])
            );
        end
    endgenerate

    // MACRO
    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
        .clk0   (clk),
        .csb0   (~wr_en),
        .web0   (1'b0),
        .wmask0 (4'hF),
        .addr0  (macro_addr0),
        .din0   (wr_data),
        .dout0  (macro_dout0),
        .clk1   (clk),
        .csb1   (~rd_en),
        .addr1  (macro_addr1),
        .dout1  (macro_dout1)
    );

    // READ CAPTURE
    always_ff @(posedge clk) begin
        read_pending <= rd_en;
    end

    always_ff @(posedge clk) begin
        if (read_pending) begin
            rd_data <= macro_dout1;
        end
    end

endmodule
