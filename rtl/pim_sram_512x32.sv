// Single-port wrapper of the 512x32 SRAM macro with a read capture register.
module pim_sram_512x32 (
    input  logic        clk,
    input  logic        en,
    input  logic        we,
    input  logic [8:0]  addr,
    input  logic [31:0] wdata,
    output logic [31:0] rdata
);

    logic [8:0]  addr_n;
    logic [8:0]  macro_addr;
    logic [31:0] macro_dout;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] macro_dout1;          // port not read
    /* verilator lint_on UNUSEDSIGNAL */
    logic        read_pending;

    // ADDRESS PIN DRIVERS
    // The macro allows 40 ps of slew on its address pins, so each pin gets its
    // own strong inverter that the layout places beside the pin.
    assign addr_n = ~addr;

    genvar i;
    generate
        for (i = 0; i < 9; i = i + 1) begin : g_addr_drv
            sky130_fd_sc_hd__inv_12 u_addr_drv (
                .A (addr_n[i]),
                .Y (macro_addr[i])
            );
        end
    endgenerate

    // MACRO
    // Port 1 is not used: chip select held high and clock held low.
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (clk),
        .csb0   (~en),
        .web0   (~we),
        .wmask0 (4'hF),
        .addr0  (macro_addr),
        .din0   (wdata),
        .dout0  (macro_dout),
        .clk1   (1'b0),
        .csb1   (1'b1),
        .addr1  (9'd0),
        .dout1  (macro_dout1)
    );

    // READ CAPTURE
    // Read data leaves the macro after the falling edge, so it is taken into
    // a register beside the macro at the next rising edge.
    always_ff @(posedge clk) begin
        read_pending <= en & ~we;
    end

    always_ff @(posedge clk) begin
        if (read_pending) begin
            rdata <= macro_dout;
        end
    end

endmodule
