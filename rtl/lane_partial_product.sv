// First stage of a lane multiplier: two registered partial products split on the second operand's low byte.
module lane_partial_product #(
    parameter int A_WIDTH = 16,
    parameter int B_WIDTH = 16
) (
    input  logic                               clk,
    input  logic                               enable,
    input  logic signed [A_WIDTH-1:0]          a,
    input  logic signed [B_WIDTH-1:0]          b,
    output logic signed [A_WIDTH+8:0]          part_low,
    output logic signed [A_WIDTH+B_WIDTH-9:0]  part_high
);

    logic signed [8:0]         b_low;
    logic signed [B_WIDTH-9:0] b_high;

    // b = b_high * 256 + b_low, with b_low taken as unsigned
    assign b_low  = $signed({1'b0, b[7:0]});
    assign b_high = b[B_WIDTH-1:8];

    always_ff @(posedge clk) begin
        if (enable) begin
            part_low  <= a * b_low;
            part_high <= a * b_high;
        end
    end

endmodule
