// Quarter-wave sine lookup for the top byte of a 24-bit phase.
module cbc_sine_table (
  input  logic [7:0]  phase,
  output logic [10:0] magnitude,
  output logic        negative
);

  logic [5:0]  index;

  // Odd quadrants read the table backwards
  assign index = phase[6] ? ~phase[5:0] : phase[5:0];

  // round(2047 * sin(pi/2 * (i + 0.5) / 64))
  always_comb begin
    case (index)
      6'd0 : magnitude = 11'd25;
      6'd1 : magnitude = 11'd75;
      6'd2 : magnitude = 11'd126;
      6'd3 : magnitude = 11'd176;
      6'd4 : magnitude = 11'd226;
      6'd5 : magnitude = 11'd275;
      6'd6 : magnitude = 11'd325;
      6'd7 : magnitude = 11'd375;
      6'd8 : magnitude = 11'd424;
      6'd9 : magnitude = 11'd473;
      6'd10: magnitude = 11'd522;
      6'd11: magnitude = 11'd570;
      6'd12: magnitude = 11'd618;
      6'd13: magnitude = 11'd666;
      6'd14: magnitude = 11'd713;
      6'd15: magnitude = 11'd760;
      6'd16: magnitude = 11'd807;
      6'd17: magnitude = 11'd852;
      6'd18: magnitude = 11'd898;
      6'd19: magnitude = 11'd943;
      6'd20: magnitude = 11'd987;
      6'd21: magnitude = 11'd1031;
      6'd22: magnitude = 11'd1074;
      6'd23: magnitude = 11'd1116;
      6'd24: magnitude = 11'd1158;
      6'd25: magnitude = 11'd1199;
      6'd26: magnitude = 11'd1239;
      6'd27: magnitude = 11'd1279;
      6'd28: magnitude = 11'd1318;
      6'd29: magnitude = 11'd1356;
      6'd30: magnitude = 11'd1393;
      6'd31: magnitude = 11'd1430;
      6'd32: magnitude = 11'd1465;
      6'd33: magnitude = 11'd1500;
      6'd34: magnitude = 11'd1533;
      6'd35: magnitude = 11'd1566;
      6'd36: magnitude = 11'd1598;
      6'd37: magnitude = 11'd1629;
      6'd38: magnitude = 11'd1659;
      6'd39: magnitude = 11'd1688;
      6'd40: magnitude = 11'd1716;
      6'd41: magnitude = 11'd1743;
      6'd42: magnitude = 11'd1769;
      6'd43: magnitude = 11'd1793;
      6'd44: magnitude = 11'd1817;
      6'd45: magnitude = 11'd1840;
      6'd46: magnitude = 11'd1861;
      6'd47: magnitude = 11'd1881;
      6'd48: magnitude = 11'd1901;
      6'd49: magnitude = 11'd1919;
      6'd50: magnitude = 11'd1936;
      6'd51: magnitude = 11'd1951;
      6'd52: magnitude = 11'd1966;
      6'd53: magnitude = 11'd1979;
      6'd54: magnitude = 11'd1992;
      6'd55: magnitude = 11'd2003;
      6'd56: magnitude = 11'd2012;
      6'd57: magnitude = 11'd2021;
      6'd58: magnitude = 11'd2028;
      6'd59: magnitude = 11'd2035;
      6'd60: magnitude = 11'd2039;
      6'd61: magnitude = 11'd2043;
      6'd62: magnitude = 11'd2046;
      6'd63: magnitude = 11'd2047;
    endcase
  end

  assign negative = phase[7];

endmodule
