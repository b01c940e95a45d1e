// Self-checking unit testbench of pim_regs: register map, handshake and resets of each domain.
`timescale 1ns/1ps
module pim_regs_tb;
    real cfg_half = 20.0;
    logic clk = 0;
    logic cfg_clk = 0;
    always #4.6295 clk = ~clk;
    initial begin
        #3.1;
        forever #(cfg_half) cfg_clk = ~cfg_clk;
    end

    logic rst_pin_n = 1;
    logic cfg_rst_pin_n = 1;
    initial begin
        #1;
        rst_pin_n = 0;
        cfg_rst_pin_n = 0;
    end
    logic rst_n;
    logic cfg_rst_n;

    pim_rst_sync u_core_rst (.clk(clk), .rst_n_in(rst_pin_n), .scan_mode(1'b0), .rst_n_out(rst_n));
    pim_rst_sync u_cfg_rst (.clk(cfg_clk), .rst_n_in(cfg_rst_pin_n), .scan_mode(1'b0), .rst_n_out(cfg_rst_n));

    logic         cfg_req = 0;
    logic         cfg_we = 0;
    logic [9:0]   cfg_addr = 0;
    logic [31:0]  cfg_wdata = 0;
    logic         cfg_ack;
    logic [31:0]  cfg_rdata;
    logic         frame_err;
    logic         pair_ovf = 0;
    logic         symbols_done = 0;
    logic         det_en;
    logic [18:0]  thresh;
    logic [3:0]   blank_w;
    logic [14:0]  clip;
    logic [4:0]   proj_shift;
    logic [4:0]   rel_shift;
    logic [15:0]  norm_x;
    logic [15:0]  norm_y;
    logic [15:0]  norm_1;
    logic [527:0] gain_flat;

    // frame_err can be raised in exactly the cycle of a STATUS write
    logic fe_plain = 0;
    logic fe_on_clear = 0;
    assign frame_err = fe_plain | (fe_on_clear & dut.write & (dut.hold_addr == 10'h002));

    pim_regs #(.NUM_LANES(4)) dut (.*);

    int errors = 0;
    int transfers = 0;

    task automatic fail(input string text);
        errors++;
        if (errors < 20) $display("ERROR %0t: %s", $time, text);
    endtask

    // MODEL OF THE REGISTERS
    logic [31:0] model [1024];
    logic [31:0] writable [1024];
    logic [31:0] model_before_reset [1024];

    function automatic void model_reset();
        for (int a = 0; a < 1024; a++) model[a] = 0;
`ifdef PIM_REVISION_2
        model[0] = 32'h504D_0204;
`else
        model[0] = 32'h504D_0104;
`endif
        model[1] = 32'h1;
        model[3] = 32'h4000;
        model[4] = 32'h4;
        model[5] = 32'h7FFF;
        model[6] = 32'h0C0F;
        model[8] = 32'h1000;
        model[9] = 32'h1000;
        model[10] = 32'h2000;
    endfunction

    initial begin
        for (int a = 0; a < 1024; a++) writable[a] = 0;
        writable[1] = 32'h1;
        writable[3] = 32'h7FFFF;
        writable[4] = 32'hF;
        writable[5] = 32'h7FFF;
        writable[6] = 32'h1F1F;
        writable[8] = 32'hFFFF;
        writable[9] = 32'hFFFF;
        writable[10] = 32'hFFFF;
        for (int a = 'h40; a <= 'h60; a++) writable[a] = 32'hFFFF;
    end

    // MASTER
    // Returns 1 when acknowledged, 0 when cut by a register-port reset.
    task automatic transfer(input logic we, input logic [9:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit done);
        int wait_cycles = 0;
        done = 0;
        cfg_req <= 1;
        cfg_we <= we;
        cfg_addr <= addr;
        cfg_wdata <= wdata;
        @(posedge cfg_clk);
        while (!cfg_ack && cfg_rst_pin_n && wait_cycles < 400) begin
            @(posedge cfg_clk);
            wait_cycles++;
        end
        if (!cfg_rst_pin_n) begin
            cfg_req <= 0;
            return;
        end
        if (!cfg_ack) begin
            fail($sformatf("no acknowledge for %s %03x", we ? "write" : "read", addr));
            cfg_req <= 0;
            return;
        end
        rdata = cfg_rdata;
        repeat ($urandom % 4) @(posedge cfg_clk);
        cfg_req <= 0;
        cfg_we <= $urandom;
        cfg_addr <= $urandom;
        cfg_wdata <= $urandom;
        wait_cycles = 0;
        while (cfg_ack && wait_cycles < 400) begin
            @(posedge cfg_clk);
            wait_cycles++;
        end
        if (cfg_ack) fail("acknowledge never fell");
        done = 1;
        transfers++;
    endtask

    task automatic write_reg(input logic [9:0] addr, input logic [31:0] data);
        logic [31:0] unused;
        bit done;
        transfer(1, addr, data, unused, done);
        if (done && addr != 2) model[addr] = (model[addr] & ~writable[addr]) | (data & writable[addr]);
    endtask

    task automatic check_reg(input logic [9:0] addr);
        logic [31:0] data;
        bit done;
        transfer(0, addr, 0, data, done);
        if (done && data !== model[addr]) fail($sformatf("read %03x gave %08x, expected %08x", addr, data, model[addr]));
    endtask

    task automatic check_outputs();
        if (det_en !== model[1][0] || thresh !== model[3][18:0] || blank_w !== model[4][3:0]
            || clip !== model[5][14:0] || proj_shift !== model[6][4:0] || rel_shift !== model[6][12:8]
            || norm_x !== model[8][15:0] || norm_y !== model[9][15:0] || norm_1 !== model[10][15:0])
            fail("register outputs differ from the model");
        for (int k = 0; k < 33; k++)
            if (gain_flat[16 * k +: 16] !== model['h40 + k][15:0]) fail($sformatf("gain %0d output", k));
    endtask

    task automatic check_all();
        for (int a = 0; a <= 'h62; a++) check_reg(10'(a));
        check_reg(10'h3FF);
        check_reg(10'h200);
        check_reg(10'h0C0);
    endtask

    // A cut transfer must never be acknowledged: after a register-port reset
    // the acknowledge stays low until the master raises a new request.
    logic fresh_request = 0;
    always @(posedge cfg_clk or negedge cfg_rst_pin_n) begin
        if (!cfg_rst_pin_n) fresh_request <= 0;
        else if (cfg_req) fresh_request <= 1;
    end
    always @(posedge cfg_clk) begin
        if (cfg_rst_n && cfg_ack && !fresh_request) fail("acknowledge without a request since the last register-port reset");
    end

    // four phases: the acknowledge falls only after the request has fallen
    logic ack_before = 0;
    logic req_before = 0;
    always @(posedge cfg_clk) begin
        if (cfg_rst_pin_n && ack_before && !cfg_ack && req_before && cfg_req)
            fail("acknowledge fell while the request was high");
        ack_before <= cfg_ack;
        req_before <= cfg_req;
    end

    task automatic pulse_core_reset(input int length_ns);
        rst_pin_n = 0;
        #(length_ns);
        rst_pin_n = 1;
    endtask

    task automatic pulse_cfg_reset(input int length_ns);
        cfg_rst_pin_n = 0;
        #(length_ns);
        cfg_rst_pin_n = 1;
    endtask

    // RESET IN MID-TRANSFER
    // kind 0 core, 1 register port, 2 both; the reset starts delay_ns after
    // the request and lasts its minimum length.
    localparam int CORE_RESET_NS = 240;
    localparam int PORT_RESET_NS = 180;

    task automatic reset_case(input int kind, input logic we, input int delay_ns);
        logic [9:0] addr;
        logic [31:0] data;
        logic [31:0] old_value;
        logic [31:0] got;
        bit done;
        addr = ($urandom % 2) ? 10'h003 : 10'(10'h040 + $urandom % 33);
        data = $urandom;
        old_value = model[addr];
        fork
            transfer(we, addr, data, got, done);
            begin
                #(delay_ns);
                case (kind)
                    0: pulse_core_reset(CORE_RESET_NS);
                    1: pulse_cfg_reset(PORT_RESET_NS);
                    default: fork pulse_core_reset(CORE_RESET_NS); pulse_cfg_reset(PORT_RESET_NS); join
                endcase
            end
        join
        // the core side resets its registers when its own reset is in
        if (kind != 1) begin
            model_reset();
            old_value = model[addr];
        end
        // a write cut by either reset may or may not have landed
        if (we) begin
            logic [31:0] now;
            bit ok;
            if (kind == 1) repeat (4) @(posedge cfg_clk);
            transfer(0, addr, 0, now, ok);
            if (ok && now !== ((old_value & ~writable[addr]) | (data & writable[addr])) && now !== old_value)
                fail($sformatf("write cut by reset %0d at %0d ns left %08x", kind, delay_ns, now));
            if (ok) model[addr] = now;
        end else if (done && kind == 0) begin
            // a read that completes over a core reset returns the value from
            // old_value the reset or the reset value, never anything else
            if (got !== model[addr] && got !== old_value && got !== model_before_reset[addr])
                fail($sformatf("read over core reset gave %08x", got));
        end else if (done && got !== old_value) begin
            fail($sformatf("read over reset %0d gave %08x, expected %08x", kind, got, old_value));
        end
        // an access in the first cycles after the reset must work
        check_reg(10'h000);
        check_reg(addr);
    endtask



    initial begin
        logic [31:0] data;
        bit done;
        model_reset();
        if ($test$plusargs("slowcfg")) cfg_half = 20.7;
        #200;
        rst_pin_n = 1;
        cfg_rst_pin_n = 1;
        repeat (3) @(posedge cfg_clk);

        // RESET VALUES AND MAP
        check_all();
        check_outputs();

        // READ AND WRITE
        for (int a = 0; a <= 'h62; a++) write_reg(10'(a), $urandom);
        write_reg(10'h3FF, 32'hFFFF_FFFF);
        check_all();
        check_outputs();
        for (int k = 0; k < 33; k++) write_reg(10'(10'h040 + k), $urandom);
        check_all();
        check_outputs();

        // STATUS
        @(posedge clk) fe_plain <= 1;
        @(posedge clk) fe_plain <= 0;
        @(posedge clk) pair_ovf <= 1;
        @(posedge clk) pair_ovf <= 0;
        model[2] = 3;
        check_reg(2);
        write_reg(2, 32'h1);
        model[2] = 2;
        check_reg(2);
        write_reg(2, 32'hFFFF_FFFE);
        model[2] = 0;
        check_reg(2);
        @(posedge clk) fe_plain <= 1;
        @(posedge clk) fe_plain <= 0;
        fe_on_clear = 1;
        write_reg(2, 32'h1);
        fe_on_clear = 0;
        model[2] = 1;
        check_reg(2);
        write_reg(2, 32'h3);
        model[2] = 0;
        check_reg(2);

        // SYMBOL COUNT
        for (int k = 0; k < 65539; k++) begin
            @(posedge clk) symbols_done <= 1;
            if (k % 3 == 0) @(posedge clk) symbols_done <= 0;
        end
        @(posedge clk) symbols_done <= 0;
        model[12] = 3;
        check_reg(12);

        // RESETS
        for (int a = 0; a < 1024; a++) model_before_reset[a] = model[a];
        for (int kind = 0; kind < 3; kind++) begin
            for (int delay = 0; delay < 640; delay += 9) begin
                for (int we = 0; we < 2; we++) begin
                    for (int a = 0; a < 1024; a++) model_before_reset[a] = model[a];
                    reset_case(kind, we[0], delay);
                end
            end
        end
        check_all();
        check_outputs();

        if (errors == 0) $display("PASS pim_regs: %0d transfers", transfers);
        else $error("FAIL pim_regs: %0d errors", errors);
        $finish;
    end
endmodule
