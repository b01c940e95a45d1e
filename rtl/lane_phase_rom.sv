// Phase ROM of a bin lane: magnitude and sign of C(n) and S(n) on the 128-point grid from a quarter-wave table.
module lane_phase_rom (
    input  logic [6:0]  index,
    output logic [14:0] cos_magnitude,
    output logic        cos_negative,
    output logic [14:0] sin_magnitude,
    output logic        sin_negative
);

    logic [1:0]  quadrant;
    logic [4:0]  offset;
    logic [5:0]  mirror;
    logic [14:0] near;             // T[offset]
    logic [14:0] far;              // T[32 - offset]

    // round(16384 cos(2 pi i / 128)), i = 0..32
    function automatic logic [14:0] quarter(input logic [5:0] i);
        case (i)
            6'd0:    return 15'd16384;
            6'd1:    return 15'd16364;
            6'd2:    return 15'd16305;
            6'd3:    return 15'd16207;
            6'd4:    return 15'd16069;
            6'd5:    return 15'd15893;
            6'd6:    return 15'd15679;
            6'd7:    return 15'd15426;
            6'd8:    return 15'd15137;
            6'd9:    return 15'd14811;
            6'd10:   return 15'd14449;
            6'd11:   return 15'd14053;
            6'd12:   return 15'd13623;
            6'd13:   return 15'd13160;
            6'd14:   return 15'd12665;
            6'd15:   return 15'd12140;
            6'd16:   return 15'd11585;
            6'd17:   return 15'd11003;
            6'd18:   return 15'd10394;
            6'd19:   return 15'd9760;
            6'd20:   return 15'd9102;
            6'd21:   return 15'd8423;
            6'd22:   return 15'd7723;
            6'd23:   return 15'd7005;
            6'd24:   return 15'd6270;
            6'd25:   return 15'd5520;
            6'd26:   return 15'd4756;
            6'd27:   return 15'd3981;
            6'd28:   return 15'd3196;
            6'd29:   return 15'd2404;
            6'd30:   return 15'd1606;
            6'd31:   return 15'd804;
            default: return 15'd0;
        endcase
    endfunction

    assign quadrant = index[6:5];
    assign offset   = index[4:0];
    assign mirror   = 6'd32 - {1'b0, offset};
    assign near     = quarter({1'b0, offset});
    assign far      = quarter(mirror);

    // QUADRANT FOLDING
    // The lane adds the signed values with the signs folded into its sum, so
    // the ROM gives magnitudes and signs. A zero magnitude may carry either sign.
    assign cos_magnitude = quadrant[0] ? far : near;
    assign cos_negative  = quadrant[1] ^ quadrant[0];
    assign sin_magnitude = quadrant[0] ? near : far;
    assign sin_negative  = quadrant[1];

endmodule
