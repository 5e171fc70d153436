// Chroma residual scaling lanes

module lff_chroma_lanes (
  input          clk,
  input          rst_q,
  input          stall_q,
  input          phase,
  input          scan_en,
  input  [383:0] rec_data,
  input          blk_valid,
  input          vpdu_first,
  input          cres_enable,
  input  [15:0]  scale_next,
  output [79:0]  chroma_out
);

  wire advance = ~stall_q | rst_q;

  // Cb enters the lanes in phase 0 and Cr in phase 1
  wire [39:0] prediction = phase ? rec_data[239:200] : rec_data[199:160];
  wire [63:0] residual   = phase ? rec_data[367:304] : rec_data[303:240];
  wire        apply      = cres_enable && rec_data[369];
  wire        switch     = blk_valid && vpdu_first && !phase;

  wire [43:0] magnitude;
  wire [3:0]  negative;

  // Clip each residual to -1024..1023 and take its magnitude
  genvar j;
  generate
    for (j = 0; j < 4; j = j + 1) begin : g_magnitude
      wire signed [15:0] word  = residual[j * 16 +: 16];
      wire               below = word < -16'sd1024;
      wire               above = word > 16'sd1023;

      assign negative[j]             = word[15];
      assign magnitude[j * 11 +: 11] = below ? 11'd1024 : above ? 11'd1023 :
                                       negative[j] ? 11'd0 - word[10:0] : word[10:0];
    end
  endgenerate

  // Delay the residuals until the scale of a new VPDU is ready
  localparam DELAY = 6;
  localparam GROUP = 90;

  wire [GROUP * (DELAY + 1) - 1:0] delay_line;

  assign delay_line[GROUP - 1:0] = {switch, apply, negative, magnitude, prediction};

  genvar d;
  generate
    for (d = 1; d <= DELAY; d = d + 1) begin : g_delay
      wire              gclk;
      reg [GROUP - 1:0] group_q;

      clock_gate u_cg (.clk(clk), .en(advance), .test_en(scan_en), .gclk(gclk));

      always @(posedge gclk)
        group_q <= delay_line[(d - 1) * GROUP +: GROUP];

      assign delay_line[d * GROUP +: GROUP] = group_q;
    end
  endgenerate

  wire [GROUP - 1:0] delayed = delay_line[DELAY * GROUP +: GROUP];
  wire [39:0]        prediction_delayed = delayed[39:0];
  wire [43:0]        magnitude_delayed  = delayed[83:40];
  wire [3:0]         negative_delayed   = delayed[87:84];
  wire               apply_delayed      = delayed[88];
  wire               switch_ahead       = delay_line[(DELAY - 1) * GROUP + 89];

  // Take the new scale as the first Cb group of a VPDU reaches the multipliers
  wire       gclk_scale;
  reg [15:0] scale_active;

  clock_gate u_cg_scale (.clk(clk), .en((advance && switch_ahead) || rst_q), .test_en(scan_en), .gclk(gclk_scale));

  always @(posedge gclk_scale)
    scale_active <= scale_next;

  // Multiply by both scale bytes
  wire gclk_product;
  wire gclk_value;
  wire gclk_low;
  wire gclk_out;

  clock_gate u_cg_product (.clk(clk), .en(advance), .test_en(scan_en), .gclk(gclk_product));
  clock_gate u_cg_value (.clk(clk), .en(advance), .test_en(scan_en), .gclk(gclk_value));
  clock_gate u_cg_low (.clk(clk), .en((advance && !phase) || rst_q), .test_en(scan_en), .gclk(gclk_low));
  clock_gate u_cg_out (.clk(clk), .en((advance && phase) || rst_q), .test_en(scan_en), .gclk(gclk_out));

  reg [75:0] product_low;
  reg [75:0] product_high;
  reg [43:0] unscaled;
  reg [39:0] prediction_product;
  reg [3:0]  negative_product;
  reg        apply_product;

  integer s;

  always @(posedge gclk_product) begin
    for (s = 0; s < 4; s = s + 1) begin
      product_low[s * 19 +: 19]  <= magnitude_delayed[s * 11 +: 11] * scale_active[7:0];
      product_high[s * 19 +: 19] <= magnitude_delayed[s * 11 +: 11] * scale_active[15:8];
      unscaled[s * 11 +: 11]     <= magnitude_delayed[s * 11 +: 11];
    end
    prediction_product <= prediction_delayed;
    negative_product   <= negative_delayed;
    apply_product      <= apply_delayed;
  end

  // Round the product and saturate at 2047, which clips like any larger value
  wire [43:0] value_next;

  generate
    for (j = 0; j < 4; j = j + 1) begin : g_round
      wire [27:0] scaled = {9'd0, product_low[j * 19 +: 19]} + {1'd0, product_high[j * 19 +: 19], 8'd0} + 28'd1024;

      assign value_next[j * 11 +: 11] = !apply_product         ? unscaled[j * 11 +: 11] :
                                        scaled[27:22] != 6'd0 ? 11'd2047 :
                                        scaled[21:11];
    end
  endgenerate

  reg [43:0] value;
  reg [39:0] prediction_value;
  reg [3:0]  negative_value;

  always @(posedge gclk_value) begin
    value            <= value_next;
    prediction_value <= prediction_product;
    negative_value   <= negative_product;
  end

  // Reconstruct and clip
  reg [39:0] reconstructed;
  reg signed [12:0] sum;

  always @(*)
    for (s = 0; s < 4; s = s + 1) begin
      sum = $signed({3'd0, prediction_value[s * 10 +: 10]})
          + (negative_value[s] ? -$signed({2'd0, value[s * 11 +: 11]}) : $signed({2'd0, value[s * 11 +: 11]}));
      reconstructed[s * 10 +: 10] = sum < 0 ? 10'd0 : sum > 13'sd1023 ? 10'd1023 : sum[9:0];
    end

  reg [39:0] low_half;
  reg [79:0] chroma_q;

  always @(posedge gclk_low)
    low_half <= reconstructed;

  always @(posedge gclk_out)
    chroma_q <= {reconstructed, low_half};

  assign chroma_out = chroma_q;

endmodule
