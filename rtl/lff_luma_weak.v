// Luma weak filter for length-1 edges

module lff_luma_weak #(
  parameter SECOND_PHASE = 0
) (
  input          clk,
  input          rst_q,
  input          stall_q,
  input          scan_en,
  input          phase,
  input  [239:0] lines_in,
  input  [1:0]   bs,
  input  [9:0]   tc,
  input  [8:0]   beta,
  input          enable,
  output [79:0]  lines_out
);

  wire second        = phase == SECOND_PHASE;
  wire advance       = ~stall_q | rst_q;
  wire first_advance = (~stall_q & ~second) | rst_q;
  wire gclk_edge;
  wire gclk_s1;
  wire gclk_s2;
  wire gclk_s3;

  clock_gate u_cg_edge (.clk(clk), .en(first_advance), .test_en(scan_en), .gclk(gclk_edge));
  clock_gate u_cg_s1   (.clk(clk), .en(advance),       .test_en(scan_en), .gclk(gclk_s1));
  clock_gate u_cg_s2   (.clk(clk), .en(advance),       .test_en(scan_en), .gclk(gclk_s2));
  clock_gate u_cg_s3   (.clk(clk), .en(first_advance), .test_en(scan_en), .gclk(gclk_s3));

  function automatic [10:0] curvature;
    input [9:0] outer;
    input [9:0] middle;
    input [9:0] inner;
    reg signed [12:0] value;
    begin
      value     = $signed({3'd0, outer}) - $signed({2'd0, middle, 1'b0}) + $signed({3'd0, inner});
      curvature = value < 0 ? -value : value;
    end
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

  // Measure the activity and weak deltas (stage 1)

  wire [10:0] curve_p [0:1];
  wire [10:0] curve_q [0:1];

  genvar n;
  generate
    for (n = 0; n < 2; n = n + 1) begin : g_activity
      wire [59:0] line = lines_in[(n * 3) * 60 +: 60];
      assign curve_p[n] = curvature(line[0 +: 10], line[10 +: 10], line[20 +: 10]);
      assign curve_q[n] = curvature(line[50 +: 10], line[40 +: 10], line[30 +: 10]);
    end
  endgenerate

  // Decide once per edge and hold the decision for lines 2 and 3
  reg        [12:0] activity_s1;
  reg               filter_on_s1;
  reg        [8:0]  beta_s1;
  reg        [9:0]  tc_s1;
  reg        [13:0] tc_ten_s1;

  always @(posedge gclk_edge) begin
    activity_s1  <= curve_p[0] + curve_q[0] + curve_p[1] + curve_q[1];
    filter_on_s1 <= enable && bs != 2'd0;
    beta_s1      <= beta;
    tc_s1        <= tc;
    tc_ten_s1    <= 10 * tc;
  end

  // Take lines 0 and 1 in the first cycle of the slot and lines 2 and 3 in the second
  wire [119:0] pair_lines = second ? lines_in[239:120] : lines_in[119:0];

  reg        [39:0] edge_samples_s1;
  reg signed [11:0] delta_s1 [0:1];

  integer l;

  always @(posedge gclk_s1)
    for (l = 0; l < 2; l = l + 1) begin
      edge_samples_s1[l * 20 +: 20] <= pair_lines[l * 60 + 20 +: 20];
      delta_s1[l] <= weak_sum(pair_lines[l * 60 +: 60]) >>> 4;
    end

  function automatic signed [15:0] weak_sum;
    input [59:0] line;
    reg signed [11:0] p1;
    reg signed [11:0] p0;
    reg signed [11:0] q0;
    reg signed [11:0] q1;
    begin
      p1       = {2'd0, line[10 +: 10]};
      p0       = {2'd0, line[20 +: 10]};
      q0       = {2'd0, line[30 +: 10]};
      q1       = {2'd0, line[40 +: 10]};
      weak_sum = 16'sd9 * (q0 - p0) - 16'sd3 * (q1 - p1) + 16'sd8;
    end
  endfunction

  // Decide and clip the deltas (stage 2)

  wire signed [11:0] tc_signed = {2'd0, tc_s1};

  reg        [39:0] edge_samples_s2;
  reg signed [11:0] delta_s2 [0:1];
  reg        [1:0]  apply_s2;

  always @(posedge gclk_s2) begin
    edge_samples_s2 <= edge_samples_s1;
    for (l = 0; l < 2; l = l + 1) begin
      apply_s2[l] <= filter_on_s1 && activity_s1 < beta_s1 && magnitude(delta_s1[l]) < tc_ten_s1;
      delta_s2[l] <= delta_s1[l] > tc_signed  ? tc_signed :
                     delta_s1[l] < -tc_signed ? -tc_signed :
                     delta_s1[l];
    end
  end

  function automatic [13:0] magnitude;
    input signed [11:0] value;
    magnitude = value < 0 ? -value : value;
  endfunction

  // Apply the delta to p0 and q0 (stage 3)

  reg [39:0] lines_next;

  always @(*)
    for (l = 0; l < 2; l = l + 1) begin
      lines_next[l * 20 +: 20] = edge_samples_s2[l * 20 +: 20];
      if (apply_s2[l]) begin
        lines_next[l * 20 +: 10]      = clip_pel($signed({4'd0, edge_samples_s2[l * 20 +: 10]}) + delta_s2[l]);
        lines_next[l * 20 + 10 +: 10] = clip_pel($signed({4'd0, edge_samples_s2[l * 20 + 10 +: 10]}) - delta_s2[l]);
      end
    end

  // Hold lines 0 and 1 while lines 2 and 3 leave unregistered
  reg [39:0] lines_s3;

  always @(posedge gclk_s3)
    lines_s3 <= lines_next;

  assign lines_out = {lines_next, lines_s3};

endmodule
