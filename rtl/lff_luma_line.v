// Luma filter line

module lff_luma_line (
  input              clk,
  input              advance,
  input              first_advance,
  input              scan_en,
  input      [159:0] line_in,
  input      [27:0]  weights,
  input      [1:0]   length_p_in,
  input      [1:0]   length_q_in,
  input      [1:0]   length_p_s1,
  input      [1:0]   length_q_s1,
  input      [9:0]   tc_s1,
  input      [13:0]  tc_ten_s1,
  input      [1:0]   length_p_s2,
  input      [1:0]   length_q_s2,
  input              mode_long_s2,
  input              mode_strong_s2,
  input              mode_weak_s2,
  input              second_p_s2,
  input              second_q_s2,
  input      [83:0]  limit_p_s2,
  input      [83:0]  limit_q_s2,
  input      [35:0]  limit_strong_s2,
  output reg [159:0] line_out,
  output reg [159:0] line_next
);

  wire gclk_s1;
  wire gclk_s2;
  wire gclk_s3;

  clock_gate u_cg_s1 (.clk(clk), .en(advance), .test_en(scan_en), .gclk(gclk_s1));
  clock_gate u_cg_s2 (.clk(clk), .en(advance), .test_en(scan_en), .gclk(gclk_s2));
  clock_gate u_cg_s3 (.clk(clk), .en(first_advance), .test_en(scan_en), .gclk(gclk_s3));

  // Sample j counts away from the edge on each side
  function automatic [9:0] sample_p;
    input [159:0] line;
    input integer j;
    sample_p = line[(7 - j) * 10 +: 10];
  endfunction

  function automatic [9:0] sample_q;
    input [159:0] line;
    input integer j;
    sample_q = line[(8 + j) * 10 +: 10];
  endfunction

  function automatic [9:0] clip_pel;
    input signed [13:0] value;
    if (value < 0)
      clip_pel = 10'd0;
    else if (value > 14'sd1023)
      clip_pel = 10'd1023;
    else
      clip_pel = value[9:0];
  endfunction

  function automatic [9:0] clip_around;
    input [9:0]  center;
    input [11:0] limit;
    input [9:0]  value;
    reg signed [13:0] low;
    reg signed [13:0] high;
    begin
      low  = $signed({4'd0, center}) - $signed({2'd0, limit});
      high = $signed({4'd0, center}) + $signed({2'd0, limit});
      if ($signed({4'd0, value}) < low)
        clip_around = low[9:0];
      else if ($signed({4'd0, value}) > high)
        clip_around = high[9:0];
      else
        clip_around = value;
    end
  endfunction

  // Build the reference samples and weak deltas (stage 1)

  // Mask each tap by its weight bits and add all taps at once
  wire [13:0] middle_sum =
      {4'd0, sample_p(line_in, 0) & {10{weights[0]}}}  + {3'd0, sample_p(line_in, 0), 1'b0} +
      {4'd0, sample_p(line_in, 1) & {10{weights[2]}}}  + {3'd0, sample_p(line_in, 1) & {10{weights[3]}}, 1'b0} +
      {4'd0, sample_p(line_in, 2) & {10{weights[4]}}}  + {3'd0, sample_p(line_in, 2) & {10{weights[5]}}, 1'b0} +
      {4'd0, sample_p(line_in, 3) & {10{weights[6]}}}  + {3'd0, sample_p(line_in, 3) & {10{weights[7]}}, 1'b0} +
      {4'd0, sample_p(line_in, 4) & {10{weights[8]}}}  +
      {4'd0, sample_p(line_in, 5) & {10{weights[10]}}} +
      {4'd0, sample_p(line_in, 6) & {10{weights[12]}}} +
      {4'd0, sample_q(line_in, 0) & {10{weights[14]}}} + {3'd0, sample_q(line_in, 0), 1'b0} +
      {4'd0, sample_q(line_in, 1) & {10{weights[16]}}} + {3'd0, sample_q(line_in, 1) & {10{weights[17]}}, 1'b0} +
      {4'd0, sample_q(line_in, 2) & {10{weights[18]}}} + {3'd0, sample_q(line_in, 2) & {10{weights[19]}}, 1'b0} +
      {4'd0, sample_q(line_in, 3) & {10{weights[20]}}} + {3'd0, sample_q(line_in, 3) & {10{weights[21]}}, 1'b0} +
      {4'd0, sample_q(line_in, 4) & {10{weights[22]}}} +
      {4'd0, sample_q(line_in, 5) & {10{weights[24]}}} +
      {4'd0, sample_q(line_in, 6) & {10{weights[26]}}} +
      14'd8;

  reg [9:0] outer_p_near;
  reg [9:0] outer_p_far;
  reg [9:0] outer_q_near;
  reg [9:0] outer_q_far;

  always @(*) begin
    case (length_p_in)
      2'd2:    begin outer_p_near = sample_p(line_in, 6); outer_p_far = sample_p(line_in, 7); end
      2'd1:    begin outer_p_near = sample_p(line_in, 4); outer_p_far = sample_p(line_in, 5); end
      default: begin outer_p_near = sample_p(line_in, 2); outer_p_far = sample_p(line_in, 3); end
    endcase
    case (length_q_in)
      2'd2:    begin outer_q_near = sample_q(line_in, 6); outer_q_far = sample_q(line_in, 7); end
      2'd1:    begin outer_q_near = sample_q(line_in, 4); outer_q_far = sample_q(line_in, 5); end
      default: begin outer_q_near = sample_q(line_in, 2); outer_q_far = sample_q(line_in, 3); end
    endcase
  end

  wire [10:0] reference_p_sum = outer_p_near + outer_p_far + 11'd1;
  wire [10:0] reference_q_sum = outer_q_near + outer_q_far + 11'd1;

  wire signed [11:0] p0 = {2'd0, sample_p(line_in, 0)};
  wire signed [11:0] p1 = {2'd0, sample_p(line_in, 1)};
  wire signed [11:0] p2 = {2'd0, sample_p(line_in, 2)};
  wire signed [11:0] q0 = {2'd0, sample_q(line_in, 0)};
  wire signed [11:0] q1 = {2'd0, sample_q(line_in, 1)};
  wire signed [11:0] q2 = {2'd0, sample_q(line_in, 2)};

  wire signed [15:0] weak_sum    = (q0 <<< 3) + q0 - (p0 <<< 3) - p0 + (p1 <<< 1) + p1 - (q1 <<< 1) - q1 + 16'sd8;
  wire signed [11:0] half_p_sum  = (p2 + p0 + 12'sd1) >>> 1;
  wire signed [11:0] half_q_sum  = (q2 + q0 + 12'sd1) >>> 1;

  reg        [159:0] line_s1;
  reg        [9:0]   middle_s1;
  reg        [9:0]   reference_p_s1;
  reg        [9:0]   reference_q_s1;
  reg signed [11:0]  weak_delta_s1;
  reg signed [11:0]  half_p_s1;
  reg signed [11:0]  half_q_s1;

  always @(posedge gclk_s1) begin
    line_s1        <= line_in;
    middle_s1      <= middle_sum[13:4];
    reference_p_s1 <= reference_p_sum[10:1];
    reference_q_s1 <= reference_q_sum[10:1];
    weak_delta_s1  <= weak_sum[15:4];
    half_p_s1      <= half_p_sum - p1;
    half_q_s1      <= half_q_sum - q1;
  end

  // Form the long filter products, strong sums and weak clipping (stage 2)

  // Long filter weights fall by a fixed step from the middle position
  function automatic [5:0] long_step;
    input [1:0] length_code;
    case (length_code)
      2'd2:    long_step = 6'd9;
      2'd1:    long_step = 6'd13;
      default: long_step = 6'd21;
    endcase
  endfunction

  wire signed [11:0] difference_p = $signed({2'd0, middle_s1}) - $signed({2'd0, reference_p_s1});
  wire signed [11:0] difference_q = $signed({2'd0, middle_s1}) - $signed({2'd0, reference_q_s1});
  wire        [10:0] average_p    = middle_s1 + reference_p_s1 + 11'd1;
  wire        [10:0] average_q    = middle_s1 + reference_q_s1 + 11'd1;

  wire signed [18:0] step_p   = difference_p * $signed({1'b0, long_step(length_p_s1)});
  wire signed [18:0] step_q   = difference_q * $signed({1'b0, long_step(length_q_s1)});
  wire signed [18:0] triple_p = difference_p * $signed({1'b0, long_step(length_p_s1), 1'b0} + {2'b0, long_step(length_p_s1)});
  wire signed [18:0] triple_q = difference_q * $signed({1'b0, long_step(length_q_s1), 1'b0} + {2'b0, long_step(length_q_s1)});

  wire [9:0] s1_p3 = sample_p(line_s1, 3);
  wire [9:0] s1_p2 = sample_p(line_s1, 2);
  wire [9:0] s1_p1 = sample_p(line_s1, 1);
  wire [9:0] s1_p0 = sample_p(line_s1, 0);
  wire [9:0] s1_q0 = sample_q(line_s1, 0);
  wire [9:0] s1_q1 = sample_q(line_s1, 1);
  wire [9:0] s1_q2 = sample_q(line_s1, 2);
  wire [9:0] s1_q3 = sample_q(line_s1, 3);

  wire [13:0] strong_p0_sum = s1_p2 + 2 * s1_p1 + 2 * s1_p0 + 2 * s1_q0 + s1_q1 + 14'd4;
  wire [13:0] strong_p1_sum = s1_p2 + s1_p1 + s1_p0 + s1_q0 + 14'd2;
  wire [13:0] strong_p2_sum = 2 * s1_p3 + 3 * s1_p2 + s1_p1 + s1_p0 + s1_q0 + 14'd4;
  wire [13:0] strong_q0_sum = s1_p1 + 2 * s1_p0 + 2 * s1_q0 + 2 * s1_q1 + s1_q2 + 14'd4;
  wire [13:0] strong_q1_sum = s1_p0 + s1_q0 + s1_q1 + s1_q2 + 14'd2;
  wire [13:0] strong_q2_sum = s1_p0 + s1_q0 + s1_q1 + 3 * s1_q2 + 2 * s1_q3 + 14'd4;

  // Clip the weak delta to tC and the second deltas to tC/2
  wire signed [11:0] tc_signed      = {2'd0, tc_s1};
  wire signed [11:0] tc_half_signed = {3'd0, tc_s1[9:1]};
  wire signed [14:0] weak_magnitude = weak_delta_s1 < 0 ? -weak_delta_s1 : weak_delta_s1;
  wire               weak_allowed   = weak_magnitude < $signed({1'b0, tc_ten_s1});

  wire signed [11:0] weak_delta = weak_delta_s1 > tc_signed  ? tc_signed :
                                  weak_delta_s1 < -tc_signed ? -tc_signed :
                                  weak_delta_s1;

  wire signed [12:0] second_p_sum = (half_p_s1 + weak_delta) >>> 1;
  wire signed [12:0] second_q_sum = (half_q_s1 - weak_delta) >>> 1;

  wire signed [11:0] second_p_delta = second_p_sum > tc_half_signed  ? tc_half_signed :
                                      second_p_sum < -tc_half_signed ? -tc_half_signed :
                                      second_p_sum[11:0];
  wire signed [11:0] second_q_delta = second_q_sum > tc_half_signed  ? tc_half_signed :
                                      second_q_sum < -tc_half_signed ? -tc_half_signed :
                                      second_q_sum[11:0];

  reg        [159:0] line_s2;
  reg        [10:0]  average_p_s2;
  reg        [10:0]  average_q_s2;
  reg signed [18:0]  step_p_s2;
  reg signed [18:0]  step_q_s2;
  reg signed [18:0]  triple_p_s2;
  reg signed [18:0]  triple_q_s2;
  reg        [59:0]  strong_s2;
  reg                weak_allowed_s2;
  reg signed [11:0]  weak_delta_s2;
  reg signed [11:0]  second_p_delta_s2;
  reg signed [11:0]  second_q_delta_s2;

  always @(posedge gclk_s2) begin
    line_s2           <= line_s1;
    average_p_s2      <= average_p;
    average_q_s2      <= average_q;
    step_p_s2         <= step_p;
    step_q_s2         <= step_q;
    triple_p_s2       <= triple_p;
    triple_q_s2       <= triple_q;
    strong_s2         <= {strong_q2_sum[12:3], strong_q1_sum[11:2], strong_q0_sum[12:3],
                          strong_p2_sum[12:3], strong_p1_sum[11:2], strong_p0_sum[12:3]};
    weak_allowed_s2   <= weak_allowed;
    weak_delta_s2     <= weak_delta;
    second_p_delta_s2 <= second_p_delta;
    second_q_delta_s2 <= second_q_delta;
  end

  // Finish, clip and select the filtered samples (stage 3)

  // Position j uses weight 32 + k * step with k from the middle position
  function automatic signed [19:0] long_term;
    input [1:0]         length_code;
    input integer       j;
    input signed [18:0] step;
    input signed [18:0] triple;
    integer             k;
    begin
      case (length_code)
        2'd2:    k = 3 - j;
        2'd1:    k = 2 - j;
        default: k = 1 - j;
      endcase
      case (k)
        3:       long_term = triple;
        2:       long_term = {step, 1'b0};
        1:       long_term = step;
        -1:      long_term = -step;
        -2:      long_term = -{step, 1'b0};
        -3:      long_term = -triple;
        default: long_term = 20'sd0;
      endcase
    end
  endfunction

  function automatic used_by_long;
    input [1:0]   length_code;
    input integer j;
    case (length_code)
      2'd2:    used_by_long = j < 7;
      2'd1:    used_by_long = j < 5;
      default: used_by_long = j < 3;
    endcase
  endfunction

  wire [69:0] strong_p_values = {40'd0, strong_s2[29:0]};
  wire [69:0] strong_q_values = {40'd0, strong_s2[59:30]};
  wire [83:0] strong_limits   = {48'd0, limit_strong_s2};

  integer     j;

  reg signed [20:0] long_value;
  reg        [9:0]  target;
  reg        [11:0] limit;
  reg        [9:0]  center;
  reg        [9:0]  clipped;

  always @(*) begin
    line_next = line_s2;
    for (j = 0; j < 7; j = j + 1) begin

      // P side
      center     = sample_p(line_s2, j);
      long_value = $signed({5'd0, average_p_s2, 5'd0}) + long_term(length_p_s2, j, step_p_s2, triple_p_s2);
      target     = mode_long_s2 ? long_value[15:6] : strong_p_values[j * 10 +: 10];
      limit      = mode_long_s2 ? limit_p_s2[j * 12 +: 12] : strong_limits[j * 12 +: 12];
      clipped    = clip_around(center, limit, target);
      if ((mode_long_s2 && used_by_long(length_p_s2, j)) || (mode_strong_s2 && j < 3))
        line_next[(7 - j) * 10 +: 10] = clipped;

      // Q side
      center     = sample_q(line_s2, j);
      long_value = $signed({5'd0, average_q_s2, 5'd0}) + long_term(length_q_s2, j, step_q_s2, triple_q_s2);
      target     = mode_long_s2 ? long_value[15:6] : strong_q_values[j * 10 +: 10];
      limit      = mode_long_s2 ? limit_q_s2[j * 12 +: 12] : strong_limits[j * 12 +: 12];
      clipped    = clip_around(center, limit, target);
      if ((mode_long_s2 && used_by_long(length_q_s2, j)) || (mode_strong_s2 && j < 3))
        line_next[(8 + j) * 10 +: 10] = clipped;
    end

    // Weak filter on p0, q0 and the second samples
    if (mode_weak_s2 && weak_allowed_s2) begin
      line_next[7 * 10 +: 10] = clip_pel($signed({4'd0, sample_p(line_s2, 0)}) + weak_delta_s2);
      line_next[8 * 10 +: 10] = clip_pel($signed({4'd0, sample_q(line_s2, 0)}) - weak_delta_s2);
      if (second_p_s2)
        line_next[6 * 10 +: 10] = clip_pel($signed({4'd0, sample_p(line_s2, 1)}) + second_p_delta_s2);
      if (second_q_s2)
        line_next[9 * 10 +: 10] = clip_pel($signed({4'd0, sample_q(line_s2, 1)}) + second_q_delta_s2);
    end
  end

  // Hold the first line of the slot
  always @(posedge gclk_s3)
    line_out <= line_next;

endmodule
