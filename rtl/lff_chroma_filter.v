// Chroma edge filter

module lff_chroma_filter #(
  parameter SECOND_PHASE = 1
) (
  input          clk,
  input          rst_q,
  input          stall_q,
  input          scan_en,
  input          phase,
  input  [319:0] lines_in,
  input  [1:0]   bs_cb,
  input  [1:0]   bs_cr,
  input          clarge,
  input  [9:0]   tc_cb,
  input  [9:0]   tc_cr,
  input  [8:0]   beta_cb,
  input  [8:0]   beta_cr,
  input          ctu_boundary,
  input          enable,
  output [319:0] lines_out
);

  wire second        = phase == SECOND_PHASE;
  wire advance       = ~stall_q | rst_q;
  wire first_advance = (~stall_q & ~second) | rst_q;
  wire gclk_phase;
  wire gclk_s1;
  wire gclk_s2;
  wire gclk_s3;

  clock_gate u_cg_phase (.clk(clk), .en(advance),       .test_en(scan_en), .gclk(gclk_phase));
  clock_gate u_cg_s1    (.clk(clk), .en(advance),       .test_en(scan_en), .gclk(gclk_s1));
  clock_gate u_cg_s2    (.clk(clk), .en(advance),       .test_en(scan_en), .gclk(gclk_s2));
  clock_gate u_cg_s3    (.clk(clk), .en(first_advance), .test_en(scan_en), .gclk(gclk_s3));

  // Copy the slot phase twice to split the select's fan-out.
  // The copies toggle and clear with the phase register, so they always equal it.
  reg [1:0] phase_copy;

  always @(posedge gclk_phase)
    phase_copy <= ~phase_copy & {2{~rst_q}};

  // Take Cb in the first cycle of the slot and Cr in the second
  wire [1:0]   take_cr = {phase_copy[1] == SECOND_PHASE, phase_copy[0] == SECOND_PHASE};
  wire [159:0] lines   = {take_cr[1] ? lines_in[319:240] : lines_in[159:80], take_cr[0] ? lines_in[239:160] : lines_in[79:0]};
  wire [1:0]   bs      = take_cr[0] ? bs_cr : bs_cb;
  wire [9:0]   tc      = take_cr[0] ? tc_cr : tc_cb;
  wire [8:0]   beta    = take_cr[0] ? beta_cr : beta_cb;

  function automatic [10:0] magnitude;
    input signed [12:0] value;
    magnitude = value < 0 ? -value : value;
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
    input [9:0] center;
    input [9:0] limit;
    input [9:0] value;
    reg signed [12:0] low;
    reg signed [12:0] high;
    begin
      low  = $signed({3'd0, center}) - $signed({3'd0, limit});
      high = $signed({3'd0, center}) + $signed({3'd0, limit});
      if ($signed({3'd0, value}) < low)
        clip_around = low[9:0];
      else if ($signed({3'd0, value}) > high)
        clip_around = high[9:0];
      else
        clip_around = value;
    end
  endfunction

  // Measure activity and form strong sums and weak deltas per line (stage 1)

  reg        [159:0] lines_s1;
  reg        [10:0]  curve_p_s1 [0:1];
  reg        [10:0]  curve_q_s1 [0:1];
  reg        [10:0]  side_s1    [0:1];
  reg        [10:0]  step_s1    [0:1];
  reg        [59:0]  strong_s1  [0:1];
  reg signed [11:0]  delta_s1   [0:1];
  reg                filter_on_s1;
  reg                clarge_s1;
  reg                ctu_boundary_s1;
  reg        [8:0]   beta_s1;
  reg        [9:0]   tc_s1;
  reg        [11:0]  tc_gap_s1;

  wire [10:0] curve_p     [0:1];
  wire [10:0] curve_q     [0:1];
  wire [10:0] side        [0:1];
  wire [10:0] step        [0:1];
  wire [59:0] strong_sums [0:1];
  wire [11:0] delta       [0:1];

  genvar n;
  generate
    for (n = 0; n < 2; n = n + 1) begin : g_line
      wire signed [13:0] p3 = {4'd0, lines[n * 80 +: 10]};
      wire signed [13:0] p2 = {4'd0, lines[n * 80 + 10 +: 10]};
      wire signed [13:0] p1 = {4'd0, lines[n * 80 + 20 +: 10]};
      wire signed [13:0] p0 = {4'd0, lines[n * 80 + 30 +: 10]};
      wire signed [13:0] q0 = {4'd0, lines[n * 80 + 40 +: 10]};
      wire signed [13:0] q1 = {4'd0, lines[n * 80 + 50 +: 10]};
      wire signed [13:0] q2 = {4'd0, lines[n * 80 + 60 +: 10]};
      wire signed [13:0] q3 = {4'd0, lines[n * 80 + 70 +: 10]};

      // Read p1 in place of p2 and p3 at a CTU row boundary
      wire signed [13:0] p3_used = ctu_boundary ? p1 : p3;
      wire signed [13:0] p2_used = ctu_boundary ? p1 : p2;

      wire [13:0] sum_p2 = 3 * p3_used + 2 * p2_used + p1 + p0 + q0 + 4;
      wire [13:0] sum_p1 = 2 * p3_used + p2_used + 2 * p1 + p0 + q0 + q1 + 4;
      wire [13:0] sum_p0 = p3_used + p2_used + p1 + 2 * p0 + q0 + q1 + q2 + 4;
      wire [13:0] sum_q0 = p2_used + p1 + p0 + 2 * q0 + q1 + q2 + q3 + 4;
      wire [13:0] sum_q1 = p1 + p0 + q0 + 2 * q1 + q2 + 2 * q3 + 4;
      wire [13:0] sum_q2 = p0 + q0 + q1 + 2 * q2 + 3 * q3 + 4;

      wire signed [13:0] weak_sum = 4 * (q0 - p0) + p1 - q1 + 4;

      assign curve_p[n] = magnitude(p2_used - 2 * p1 + p0);
      assign curve_q[n] = magnitude(q2 - 2 * q1 + q0);
      assign side[n]    = magnitude(p3_used - p0) + magnitude(q3 - q0);
      assign step[n]    = magnitude(p0 - q0);
      assign strong_sums[n]  = {sum_q2[12:3], sum_q1[12:3], sum_q0[12:3], sum_p0[12:3], sum_p1[12:3], sum_p2[12:3]};
      assign delta[n]   = {weak_sum[13], weak_sum[13:3]};
    end
  endgenerate

  integer l;

  always @(posedge gclk_s1) begin
    for (l = 0; l < 2; l = l + 1) begin
      curve_p_s1[l] <= curve_p[l];
      curve_q_s1[l] <= curve_q[l];
      side_s1[l]    <= side[l];
      step_s1[l]    <= step[l];
      strong_s1[l]  <= strong_sums[l];
      delta_s1[l]   <= delta[l];
    end
    lines_s1        <= lines;
    filter_on_s1    <= enable && (bs == 2'd2 || (bs == 2'd1 && clarge));
    clarge_s1       <= clarge;
    ctu_boundary_s1 <= ctu_boundary;
    beta_s1         <= beta;
    tc_s1           <= tc;
    tc_gap_s1       <= (5 * tc + 1) >> 1;
  end

  // Decide from both lines and clip the weak delta (stage 2)

  wire [12:0] activity = curve_p_s1[0] + curve_q_s1[0] + curve_p_s1[1] + curve_q_s1[1];

  wire strong_line_0 = side_s1[0] < beta_s1[8:3]
                    && 2 * (curve_p_s1[0] + curve_q_s1[0]) < beta_s1[8:2]
                    && step_s1[0] < tc_gap_s1;
  wire strong_line_1 = side_s1[1] < beta_s1[8:3]
                    && 2 * (curve_p_s1[1] + curve_q_s1[1]) < beta_s1[8:2]
                    && step_s1[1] < tc_gap_s1;

  wire signed [11:0] tc_signed = {2'd0, tc_s1};

  reg        [159:0] lines_s2;
  reg        [59:0]  strong_s2 [0:1];
  reg signed [11:0]  delta_s2  [0:1];
  reg                mode_strong_s2;
  reg                mode_weak_s2;
  reg                ctu_boundary_s2;
  reg        [9:0]   tc_s2;

  wire use_strong = clarge_s1 && activity < beta_s1 && strong_line_0 && strong_line_1;

  always @(posedge gclk_s2) begin
    for (l = 0; l < 2; l = l + 1) begin
      strong_s2[l] <= strong_s1[l];
      delta_s2[l]  <= delta_s1[l] > tc_signed  ? tc_signed :
                      delta_s1[l] < -tc_signed ? -tc_signed :
                      delta_s1[l];
    end
    lines_s2        <= lines_s1;
    mode_strong_s2  <= filter_on_s1 && use_strong;
    mode_weak_s2    <= filter_on_s1 && !use_strong;
    ctu_boundary_s2 <= ctu_boundary_s1;
    tc_s2           <= tc_s1;
  end

  // Clip and select (stage 3)

  reg [159:0] lines_next;
  integer     s;

  always @(*) begin
    lines_next = lines_s2;
    for (l = 0; l < 2; l = l + 1) begin
      for (s = 0; s < 6; s = s + 1)
        if (mode_strong_s2 && (s > 1 || !ctu_boundary_s2))
          lines_next[l * 80 + (s + 1) * 10 +: 10] = clip_around(lines_s2[l * 80 + (s + 1) * 10 +: 10], tc_s2,
                                                                strong_s2[l][s * 10 +: 10]);
      if (mode_weak_s2) begin
        lines_next[l * 80 + 30 +: 10] = clip_pel($signed({4'd0, lines_s2[l * 80 + 30 +: 10]}) + delta_s2[l]);
        lines_next[l * 80 + 40 +: 10] = clip_pel($signed({4'd0, lines_s2[l * 80 + 40 +: 10]}) - delta_s2[l]);
      end
    end
  end

  // Hold Cb while Cr leaves unregistered
  reg [159:0] lines_s3;

  always @(posedge gclk_s3)
    lines_s3 <= lines_next;

  assign lines_out = {lines_next, lines_s3};

endmodule
