// ============================================================================
// dde_invsqrt_table.v : 48-entry table of 65536 / sqrt(m)
// ============================================================================

module dde_invsqrt_table (
    input  wire [5:0]  mantissa,
    output reg  [14:0] gain
);

    // Entries from: python3 model/dde_model.py --isqrt-table
    // The default serves m = 16 and the mantissas below 16, which cannot occur.
    always @(*) begin
        case (mantissa)
            6'd17:  gain = 15'd15895;
            6'd18:  gain = 15'd15447;
            6'd19:  gain = 15'd15035;
            6'd20:  gain = 15'd14654;
            6'd21:  gain = 15'd14301;
            6'd22:  gain = 15'd13972;
            6'd23:  gain = 15'd13665;
            6'd24:  gain = 15'd13377;
            6'd25:  gain = 15'd13107;
            6'd26:  gain = 15'd12853;
            6'd27:  gain = 15'd12612;
            6'd28:  gain = 15'd12385;
            6'd29:  gain = 15'd12170;
            6'd30:  gain = 15'd11965;
            6'd31:  gain = 15'd11771;
            6'd32:  gain = 15'd11585;
            6'd33:  gain = 15'd11408;
            6'd34:  gain = 15'd11239;
            6'd35:  gain = 15'd11078;
            6'd36:  gain = 15'd10923;
            6'd37:  gain = 15'd10774;
            6'd38:  gain = 15'd10631;
            6'd39:  gain = 15'd10494;
            6'd40:  gain = 15'd10362;
            6'd41:  gain = 15'd10235;
            6'd42:  gain = 15'd10112;
            6'd43:  gain = 15'd9994;
            6'd44:  gain = 15'd9880;
            6'd45:  gain = 15'd9770;
            6'd46:  gain = 15'd9663;
            6'd47:  gain = 15'd9559;
            6'd48:  gain = 15'd9459;
            6'd49:  gain = 15'd9362;
            6'd50:  gain = 15'd9268;
            6'd51:  gain = 15'd9177;
            6'd52:  gain = 15'd9088;
            6'd53:  gain = 15'd9002;
            6'd54:  gain = 15'd8918;
            6'd55:  gain = 15'd8837;
            6'd56:  gain = 15'd8758;
            6'd57:  gain = 15'd8680;
            6'd58:  gain = 15'd8605;
            6'd59:  gain = 15'd8532;
            6'd60:  gain = 15'd8461;
            6'd61:  gain = 15'd8391;
            6'd62:  gain = 15'd8323;
            6'd63:  gain = 15'd8257;
            default: gain = 15'd16384;
        endcase
    end

endmodule
