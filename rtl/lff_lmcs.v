// Inverse luma mapping lanes

module lff_lmcs (
  input          clk,
  input          rst_q,
  input          stall_q,
  input          scan_en,
  input  [79:0]  luma_in,
  input          lmcs_enable,
  input  [3:0]   min_bin,
  input  [3:0]   max_bin,
  input  [186:0] pivot,
  input  [255:0] inv_scale,
  output [79:0]  luma_out
);

  wire advance = ~stall_q | rst_q;

  genvar lane;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
      wire gclk_s1;
      wire gclk_s2;
      wire gclk_s3;

      clock_gate u_cg_s1 (.clk(clk), .en(advance), .test_en(scan_en), .gclk(gclk_s1));
      clock_gate u_cg_s2 (.clk(clk), .en(advance), .test_en(scan_en), .gclk(gclk_s2));
      clock_gate u_cg_s3 (.clk(clk), .en(advance), .test_en(scan_en), .gclk(gclk_s3));

      // Find the piece, its pivot and scale (stage 1)
      wire [9:0]  sample = luma_in[lane * 10 +: 10];
      wire [15:0] select;
      wire [3:0]  index;

      lff_piece_index u_index (
        .value   (sample),
        .pivot   (pivot),
        .min_bin (min_bin),
        .max_bin (max_bin),
        .select  (select),
        .index   (index)
      );

      reg [10:0] piece_pivot;
      reg [15:0] piece_scale;
      integer    i;

      always @(*) begin
        piece_pivot = 11'd0;
        piece_scale = 16'd0;
        for (i = 0; i < 16; i = i + 1) begin
          piece_pivot = piece_pivot | (pivot[i * 11 +: 11] & {11{select[i]}});
          piece_scale = piece_scale | (inv_scale[i * 16 +: 16] & {16{select[i]}});
        end
      end

      reg        [9:0]  sample_s1;
      reg        [3:0]  index_s1;
      reg signed [11:0] offset_s1;
      reg        [15:0] scale_s1;

      always @(posedge gclk_s1) begin
        sample_s1 <= sample;
        index_s1  <= index;
        offset_s1 <= $signed({2'd0, sample}) - $signed({1'b0, piece_pivot});
        scale_s1  <= piece_scale;
      end

      // Scale the offset into the piece (stage 2)
      reg        [9:0]  sample_s2;
      reg        [3:0]  index_s2;
      reg signed [28:0] product_s2;

      always @(posedge gclk_s2) begin
        sample_s2  <= sample_s1;
        index_s2   <= index_s1;
        product_s2 <= offset_s1 * $signed({1'b0, scale_s1});
      end

      // Round, add the input pivot 64*i and clip (stage 3)
      wire signed [29:0] mapped_sum = product_s2 + 30'sd1024 + $signed({9'd0, index_s2, 17'd0});
      wire signed [18:0] mapped     = mapped_sum[29:11];

      reg [9:0] sample_s3;

      always @(posedge gclk_s3)
        if (!lmcs_enable)
          sample_s3 <= sample_s2;
        else if (mapped < 0)
          sample_s3 <= 10'd0;
        else if (mapped > 19'sd1023)
          sample_s3 <= 10'd1023;
        else
          sample_s3 <= mapped[9:0];

      assign luma_out[lane * 10 +: 10] = sample_s3;
    end
  endgenerate

endmodule
