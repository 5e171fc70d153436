// Luma edge filter

module lff_luma_filter #(
  parameter SECOND_PHASE = 1
) (
  input          clk,
  input          rst_q,
  input          stall_q,
  input          scan_en,
  input          phase,
  input  [639:0] lines_in,
  input  [1:0]   bs,
  input  [2:0]   lenp,
  input  [2:0]   lenq,
  input  [9:0]   tc,
  input  [8:0]   beta,
  input          ctu_boundary,
  input          enable,
  output [639:0] lines_out
);

  wire second         = phase == SECOND_PHASE;
  wire advance        = ~stall_q | rst_q;
  wire first_advance  = (~stall_q & ~second) | rst_q;
  wire second_advance = (~stall_q & second) | rst_q;
  wire gclk_phase;
  wire gclk_s1;
  wire gclk_s2;

  // Copy the slot phase for each line to split the select's fan-out.
  // The copies toggle and clear with the phase register, so they always equal it.
  reg [1:0] phase_copy;

  clock_gate u_cg_phase (.clk(clk), .en(advance), .test_en(scan_en), .gclk(gclk_phase));

  always @(posedge gclk_phase)
    phase_copy <= ~phase_copy & {2{~rst_q}};

  // Decide once per edge and hold the decision for lines 2 and 3
  clock_gate u_cg_s1 (.clk(clk), .en(first_advance),  .test_en(scan_en), .gclk(gclk_s1));
  clock_gate u_cg_s2 (.clk(clk), .en(second_advance), .test_en(scan_en), .gclk(gclk_s2));

  function automatic [10:0] abs_difference;
    input signed [12:0] value;
    abs_difference = value < 0 ? -value : value;
  endfunction

  function automatic [10:0] curvature;
    input [9:0] outer;
    input [9:0] middle;
    input [9:0] inner;
    curvature = abs_difference($signed({3'd0, outer}) - $signed({2'd0, middle, 1'b0}) + $signed({3'd0, inner}));
  endfunction

  // Edge lengths on each side
  wire p_large       = lenp > 3'd3 && !ctu_boundary;
  wire q_large       = lenq > 3'd3;
  wire p_seven       = lenp > 3'd5;
  wire q_seven       = lenq > 3'd5;
  wire [1:0] length_p = p_large ? (p_seven ? 2'd2 : 2'd1) : 2'd0;
  wire [1:0] length_q = q_large ? (q_seven ? 2'd2 : 2'd1) : 2'd0;

  // Weights of the middle reference, two bits per tap
  reg [13:0] weights_p;
  reg [13:0] weights_q;

  always @(*) begin
    case ({length_p, length_q})
      4'b10_10: begin weights_p = 14'b01_01_01_01_01_01_10; weights_q = 14'b01_01_01_01_01_01_10; end
      4'b01_01: begin weights_p = 14'b00_00_01_01_10_10_10; weights_q = 14'b00_00_01_01_10_10_10; end
      4'b10_01,
      4'b01_10: begin weights_p = 14'b00_01_01_01_01_10_10; weights_q = 14'b00_01_01_01_01_10_10; end
      4'b10_00: begin weights_p = 14'b01_01_01_01_01_01_10; weights_q = 14'b00_00_00_00_10_11_11; end
      4'b00_10: begin weights_p = 14'b00_00_00_00_10_11_11; weights_q = 14'b01_01_01_01_01_01_10; end
      default:  begin weights_p = 14'b00_00_00_10_10_10_10; weights_q = 14'b00_00_00_10_10_10_10; end
    endcase
  end

  // Measure the activity of lines 0 and 3 (stage 1)

  wire [10:0] curve_p     [0:1];
  wire [10:0] curve_q     [0:1];
  wire [10:0] curve_p_far [0:1];
  wire [10:0] curve_q_far [0:1];
  wire [10:0] side_p      [0:1];
  wire [10:0] side_q      [0:1];
  wire [10:0] bend_p      [0:1];
  wire [10:0] bend_q      [0:1];
  wire [10:0] reach_p     [0:1];
  wire [10:0] reach_q     [0:1];
  wire [10:0] step_pq     [0:1];

  genvar n;
  generate
    for (n = 0; n < 2; n = n + 1) begin : g_activity
      wire [159:0] line = lines_in[(n * 3) * 160 +: 160];
      wire [9:0] p0 = line[70 +: 10];
      wire [9:0] p1 = line[60 +: 10];
      wire [9:0] p2 = line[50 +: 10];
      wire [9:0] p3 = line[40 +: 10];
      wire [9:0] p4 = line[30 +: 10];
      wire [9:0] p5 = line[20 +: 10];
      wire [9:0] p6 = line[10 +: 10];
      wire [9:0] p7 = line[0 +: 10];
      wire [9:0] q0 = line[80 +: 10];
      wire [9:0] q1 = line[90 +: 10];
      wire [9:0] q2 = line[100 +: 10];
      wire [9:0] q3 = line[110 +: 10];
      wire [9:0] q4 = line[120 +: 10];
      wire [9:0] q5 = line[130 +: 10];
      wire [9:0] q6 = line[140 +: 10];
      wire [9:0] q7 = line[150 +: 10];

      assign curve_p[n]     = curvature(p2, p1, p0);
      assign curve_q[n]     = curvature(q2, q1, q0);
      assign curve_p_far[n] = curvature(p5, p4, p3);
      assign curve_q_far[n] = curvature(q5, q4, q3);
      assign side_p[n]      = abs_difference($signed({3'd0, p3}) - $signed({3'd0, p0}));
      assign side_q[n]      = abs_difference($signed({3'd0, q3}) - $signed({3'd0, q0}));
      assign bend_p[n]      = abs_difference($signed({3'd0, p4}) - $signed({3'd0, p5}) - $signed({3'd0, p6}) + $signed({3'd0, p7}));
      assign bend_q[n]      = abs_difference($signed({3'd0, q4}) - $signed({3'd0, q5}) - $signed({3'd0, q6}) + $signed({3'd0, q7}));
      assign reach_p[n]     = abs_difference($signed({3'd0, p3}) - $signed({3'd0, p_seven ? p7 : p5}));
      assign reach_q[n]     = abs_difference($signed({3'd0, q3}) - $signed({3'd0, q_seven ? q7 : q5}));
      assign step_pq[n]     = abs_difference($signed({3'd0, p0}) - $signed({3'd0, q0}));
    end
  endgenerate

  reg [10:0] curve_p_s1     [0:1];
  reg [10:0] curve_q_s1     [0:1];
  reg [10:0] curve_p_far_s1 [0:1];
  reg [10:0] curve_q_far_s1 [0:1];
  reg [10:0] side_p_s1      [0:1];
  reg [10:0] side_q_s1      [0:1];
  reg [10:0] bend_p_s1      [0:1];
  reg [10:0] bend_q_s1      [0:1];
  reg [10:0] reach_p_s1     [0:1];
  reg [10:0] reach_q_s1     [0:1];
  reg [10:0] step_pq_s1     [0:1];

  integer m;

  always @(posedge gclk_s1)
    for (m = 0; m < 2; m = m + 1) begin
      curve_p_s1[m]     <= curve_p[m];
      curve_q_s1[m]     <= curve_q[m];
      curve_p_far_s1[m] <= curve_p_far[m];
      curve_q_far_s1[m] <= curve_q_far[m];
      side_p_s1[m]      <= side_p[m];
      side_q_s1[m]      <= side_q[m];
      bend_p_s1[m]      <= bend_p[m];
      bend_q_s1[m]      <= bend_q[m];
      reach_p_s1[m]     <= reach_p[m];
      reach_q_s1[m]     <= reach_q[m];
      step_pq_s1[m]     <= step_pq[m];
    end

  // Derive the thresholds once per edge
  reg        filter_on_s1;
  reg        p_large_s1;
  reg        q_large_s1;
  reg        p_seven_s1;
  reg        q_seven_s1;
  reg        lengths_two_s1;
  reg        lengths_three_s1;
  reg [1:0]  length_p_s1;
  reg [1:0]  length_q_s1;
  reg [8:0]  beta_s1;
  reg [9:0]  tc_s1;
  reg [8:0]  side_threshold_s1;
  reg [11:0] tc_gap_s1;
  reg [13:0] tc_ten_s1;
  reg [11:0] tc_six_s1;
  reg [11:0] tc_five_s1;
  reg [11:0] tc_four_s1;
  reg [11:0] tc_three_s1;

  always @(posedge gclk_s1) begin
    filter_on_s1      <= enable && bs != 2'd0;
    p_large_s1        <= p_large;
    q_large_s1        <= q_large;
    p_seven_s1        <= p_seven;
    q_seven_s1        <= q_seven;
    lengths_two_s1    <= lenp > 3'd1 && lenq > 3'd1;
    lengths_three_s1  <= lenp > 3'd2 && lenq > 3'd2;
    length_p_s1       <= length_p;
    length_q_s1       <= length_q;
    beta_s1           <= beta;
    tc_s1             <= tc;
    side_threshold_s1 <= ({1'b0, beta} + beta[8:1]) >> 3;
    tc_gap_s1         <= (5 * tc + 1) >> 1;
    tc_ten_s1         <= 10 * tc;
    tc_six_s1         <= 3 * tc;
    tc_five_s1        <= (5 * tc) >> 1;
    tc_four_s1        <= 2 * tc;
    tc_three_s1       <= (3 * tc) >> 1;
  end

  // Decide the filter (stage 2)

  wire [10:0] curve_p_long [0:1];
  wire [10:0] curve_q_long [0:1];
  wire        long_line    [0:1];
  wire        strong_line  [0:1];

  generate
    for (n = 0; n < 2; n = n + 1) begin : g_decision
      wire [11:0] curve_p_mean = curve_p_s1[n] + curve_p_far_s1[n] + 12'd1;
      wire [11:0] curve_q_mean = curve_q_s1[n] + curve_q_far_s1[n] + 12'd1;
      wire [12:0] side_p_sum   = side_p_s1[n] + (p_seven_s1 ? bend_p_s1[n] : 11'd0) + reach_p_s1[n] + 13'd1;
      wire [12:0] side_q_sum   = side_q_s1[n] + (q_seven_s1 ? bend_q_s1[n] : 11'd0) + reach_q_s1[n] + 13'd1;
      wire [11:0] side_p_long  = p_large_s1 ? side_p_sum[12:1] : {1'b0, side_p_s1[n]};
      wire [11:0] side_q_long  = q_large_s1 ? side_q_sum[12:1] : {1'b0, side_q_s1[n]};

      assign curve_p_long[n] = p_large_s1 ? curve_p_mean[11:1] : curve_p_s1[n];
      assign curve_q_long[n] = q_large_s1 ? curve_q_mean[11:1] : curve_q_s1[n];

      assign long_line[n] = side_p_long + side_q_long < (3 * beta_s1) >> 5
                         && 2 * (curve_p_long[n] + curve_q_long[n]) < beta_s1[8:4]
                         && step_pq_s1[n] < tc_gap_s1;

      assign strong_line[n] = side_p_s1[n] + side_q_s1[n] < {3'd0, beta_s1[8:3]}
                           && 2 * (curve_p_s1[n] + curve_q_s1[n]) < beta_s1[8:2]
                           && step_pq_s1[n] < tc_gap_s1;
    end
  endgenerate

  wire [13:0] activity_long = curve_p_long[0] + curve_q_long[0] + curve_p_long[1] + curve_q_long[1];
  wire [13:0] activity      = curve_p_s1[0] + curve_q_s1[0] + curve_p_s1[1] + curve_q_s1[1];
  wire [12:0] activity_p    = curve_p_s1[0] + curve_p_s1[1];
  wire [12:0] activity_q    = curve_q_s1[0] + curve_q_s1[1];

  wire use_long   = (p_large_s1 || q_large_s1) && activity_long < beta_s1 && long_line[0] && long_line[1];
  wire use_normal = activity < beta_s1;
  wire use_strong = lengths_three_s1 && strong_line[0] && strong_line[1];

  // Select the long filter clip limits by tap position
  function automatic [83:0] long_limits;
    input [1:0]  length_code;
    input [11:0] six;
    input [11:0] five;
    input [11:0] four;
    input [11:0] three;
    input [11:0] two;
    input [11:0] one;
    case (length_code)
      2'd0:    long_limits = {48'd0, two, four, six};
      default: long_limits = {one, one, two, three, four, five, six};
    endcase
  endfunction

  reg        mode_long_s2;
  reg        mode_strong_s2;
  reg        mode_weak_s2;
  reg        second_p_s2;
  reg        second_q_s2;
  reg [1:0]  length_p_s2;
  reg [1:0]  length_q_s2;
  reg [83:0] limit_p_s2;
  reg [83:0] limit_q_s2;
  reg [35:0] limit_strong_s2;

  always @(posedge gclk_s2) begin
    mode_long_s2    <= filter_on_s1 && use_long;
    mode_strong_s2  <= filter_on_s1 && !use_long && use_normal && use_strong;
    mode_weak_s2    <= filter_on_s1 && !use_long && use_normal && !use_strong;
    second_p_s2     <= lengths_two_s1 && activity_p < side_threshold_s1;
    second_q_s2     <= lengths_two_s1 && activity_q < side_threshold_s1;
    length_p_s2     <= length_p_s1;
    length_q_s2     <= length_q_s1;
    limit_p_s2      <= long_limits(length_p_s1, tc_six_s1, tc_five_s1, tc_four_s1, tc_three_s1, {2'd0, tc_s1}, {3'd0, tc_s1[9:1]});
    limit_q_s2      <= long_limits(length_q_s1, tc_six_s1, tc_five_s1, tc_four_s1, tc_three_s1, {2'd0, tc_s1}, {3'd0, tc_s1[9:1]});
    limit_strong_s2 <= {{2'd0, tc_s1}, tc_four_s1, tc_six_s1};
  end

  // Filter lines 0 and 1 in the first cycle of the slot and lines 2 and 3 in the second.
  // Lines 2 and 3 leave stage 3 unregistered, so all four lines are valid together only in
  // the third cycle after the first. The horizontal pass forwards them in that cycle.
  genvar l;
  generate
    for (l = 0; l < 2; l = l + 1) begin : g_line
      lff_luma_line u_line (
        .clk             (clk),
        .advance         (advance),
        .first_advance   (first_advance),
        .scan_en         (scan_en),
        .line_in         (phase_copy[l] == SECOND_PHASE ? lines_in[(l + 2) * 160 +: 160] : lines_in[l * 160 +: 160]),
        .weights         ({weights_q, weights_p}),
        .length_p_in     (length_p),
        .length_q_in     (length_q),
        .length_p_s1     (length_p_s1),
        .length_q_s1     (length_q_s1),
        .tc_s1           (tc_s1),
        .tc_ten_s1       (tc_ten_s1),
        .length_p_s2     (length_p_s2),
        .length_q_s2     (length_q_s2),
        .mode_long_s2    (mode_long_s2),
        .mode_strong_s2  (mode_strong_s2),
        .mode_weak_s2    (mode_weak_s2),
        .second_p_s2     (second_p_s2),
        .second_q_s2     (second_q_s2),
        .limit_p_s2      (limit_p_s2),
        .limit_q_s2      (limit_q_s2),
        .limit_strong_s2 (limit_strong_s2),
        .line_out        (lines_out[l * 160 +: 160]),
        .line_next       (lines_out[(l + 2) * 160 +: 160])
      );
    end
  endgenerate

endmodule
