// Edge thresholds

module lff_edge_param (
  input  [1:0] bs,
  input  [6:0] qp,
  input  [4:0] beta_off,
  input  [4:0] tc_off,
  output [8:0] beta,
  output [9:0] tc
);

  function automatic [6:0] beta_table;
    input [5:0] index;
    case (index)
      6'd16: beta_table = 7'd6;
      6'd17: beta_table = 7'd7;
      6'd18: beta_table = 7'd8;
      6'd19: beta_table = 7'd9;
      6'd20: beta_table = 7'd10;
      6'd21: beta_table = 7'd11;
      6'd22: beta_table = 7'd12;
      6'd23: beta_table = 7'd13;
      6'd24: beta_table = 7'd14;
      6'd25: beta_table = 7'd15;
      6'd26: beta_table = 7'd16;
      6'd27: beta_table = 7'd17;
      6'd28: beta_table = 7'd18;
      6'd29: beta_table = 7'd20;
      6'd30: beta_table = 7'd22;
      6'd31: beta_table = 7'd24;
      6'd32: beta_table = 7'd26;
      6'd33: beta_table = 7'd28;
      6'd34: beta_table = 7'd30;
      6'd35: beta_table = 7'd32;
      6'd36: beta_table = 7'd34;
      6'd37: beta_table = 7'd36;
      6'd38: beta_table = 7'd38;
      6'd39: beta_table = 7'd40;
      6'd40: beta_table = 7'd42;
      6'd41: beta_table = 7'd44;
      6'd42: beta_table = 7'd46;
      6'd43: beta_table = 7'd48;
      6'd44: beta_table = 7'd50;
      6'd45: beta_table = 7'd52;
      6'd46: beta_table = 7'd54;
      6'd47: beta_table = 7'd56;
      6'd48: beta_table = 7'd58;
      6'd49: beta_table = 7'd60;
      6'd50: beta_table = 7'd62;
      6'd51: beta_table = 7'd64;
      6'd52: beta_table = 7'd66;
      6'd53: beta_table = 7'd68;
      6'd54: beta_table = 7'd70;
      6'd55: beta_table = 7'd72;
      6'd56: beta_table = 7'd74;
      6'd57: beta_table = 7'd76;
      6'd58: beta_table = 7'd78;
      6'd59: beta_table = 7'd80;
      6'd60: beta_table = 7'd82;
      6'd61: beta_table = 7'd84;
      6'd62: beta_table = 7'd86;
      6'd63: beta_table = 7'd88;
      default: beta_table = 7'd0;
    endcase
  endfunction

  function automatic [8:0] tc_table;
    input [6:0] index;
    case (index)
      7'd18: tc_table = 9'd3;
      7'd19: tc_table = 9'd4;
      7'd20: tc_table = 9'd4;
      7'd21: tc_table = 9'd4;
      7'd22: tc_table = 9'd4;
      7'd23: tc_table = 9'd5;
      7'd24: tc_table = 9'd5;
      7'd25: tc_table = 9'd5;
      7'd26: tc_table = 9'd5;
      7'd27: tc_table = 9'd7;
      7'd28: tc_table = 9'd7;
      7'd29: tc_table = 9'd8;
      7'd30: tc_table = 9'd9;
      7'd31: tc_table = 9'd10;
      7'd32: tc_table = 9'd10;
      7'd33: tc_table = 9'd11;
      7'd34: tc_table = 9'd13;
      7'd35: tc_table = 9'd14;
      7'd36: tc_table = 9'd15;
      7'd37: tc_table = 9'd17;
      7'd38: tc_table = 9'd19;
      7'd39: tc_table = 9'd21;
      7'd40: tc_table = 9'd24;
      7'd41: tc_table = 9'd25;
      7'd42: tc_table = 9'd29;
      7'd43: tc_table = 9'd33;
      7'd44: tc_table = 9'd36;
      7'd45: tc_table = 9'd41;
      7'd46: tc_table = 9'd45;
      7'd47: tc_table = 9'd51;
      7'd48: tc_table = 9'd57;
      7'd49: tc_table = 9'd64;
      7'd50: tc_table = 9'd71;
      7'd51: tc_table = 9'd80;
      7'd52: tc_table = 9'd89;
      7'd53: tc_table = 9'd100;
      7'd54: tc_table = 9'd112;
      7'd55: tc_table = 9'd125;
      7'd56: tc_table = 9'd141;
      7'd57: tc_table = 9'd157;
      7'd58: tc_table = 9'd177;
      7'd59: tc_table = 9'd198;
      7'd60: tc_table = 9'd222;
      7'd61: tc_table = 9'd250;
      7'd62: tc_table = 9'd280;
      7'd63: tc_table = 9'd314;
      7'd64: tc_table = 9'd352;
      7'd65: tc_table = 9'd395;
      default: tc_table = 9'd0;
    endcase
  endfunction

  // Offset the QP and clip the table indices; the QP code is the QP plus 64
  wire signed [6:0] qp_value   = {~qp[6], qp[5:0]};
  wire signed [8:0] beta_index = qp_value + $signed({beta_off, 1'b0});
  wire signed [8:0] tc_index   = qp_value + $signed({6'd0, bs, 1'b0}) - 9'sd2 + $signed({tc_off, 1'b0});

  wire [5:0] beta_clipped = beta_index < 0 ? 6'd0 : beta_index > 9'sd63 ? 6'd63 : beta_index[5:0];
  wire [6:0] tc_clipped   = tc_index < 0 ? 7'd0 : tc_index > 9'sd65 ? 7'd65 : tc_index[6:0];

  // Scale beta for 10-bit samples
  assign beta = {beta_table(beta_clipped), 2'b00};
  assign tc   = {1'b0, tc_table(tc_clipped)};

endmodule
