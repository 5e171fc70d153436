// Chroma scale and reconstruction

module lff_chroma (
  input          clk,
  input          rst_q,
  input          stall_q,
  input          phase,
  input          scan_en,
  input          blk_valid,
  input  [383:0] rec_data,
  input  [10:0]  x,
  input  [10:0]  y,
  input  [6:0]   u,
  input  [5:0]   cx,
  input  [5:0]   cy,
  input  [1:0]   vpdu,
  input  [3:0]   k,
  input  [3:0]   i,
  input  [4:0]   w,
  input          row_first,
  input          row_last,
  input          vpdu_first,
  input          pic_first,
  input  [31:0]  pic_size,
  input          cres_enable,
  input  [186:0] pivot,
  input  [3:0]   min_bin,
  input  [3:0]   max_bin,
  input  [255:0] chroma_scale,
  output reg     sum_rd_req,
  output reg [5:0]  sum_rd_addr,
  input          sum_rd_valid,
  input  [31:0]  sum_rd_data,
  output reg     sum_wr_req,
  output reg [5:0]  sum_wr_addr,
  output reg [31:0] sum_wr_data,
  input          sum_wr_ack,
  output [79:0]  chroma_out,
  output reg [7:0]  scale_latency
);

  localparam TL = 2'd0;
  localparam TR = 2'd1;
  localparam BL = 2'd2;
  localparam BR = 2'd3;

  wire advance = ~stall_q | rst_q;
  wire step    = ~stall_q & ~rst_q;

  // Block position
  wire [10:0] width_last   = pic_size[12:2] - 11'd1;
  wire [10:0] height_last  = pic_size[28:18] - 11'd1;
  wire [5:0]  cx_last      = width_last[10:5];
  wire [6:0]  u_last       = width_last[10:4];
  wire        column_last  = row_last;
  wire        row_bottom   = k == 4'd15;
  wire        ctu_last     = vpdu == BR || (vpdu == BL && u_last == u);

  // Luma of the block's right column and bottom row
  wire [9:0] right_0 = rec_data[30 +: 10];
  wire [9:0] right_1 = rec_data[70 +: 10];
  wire [9:0] right_2 = rec_data[110 +: 10];
  wire [9:0] corner  = rec_data[150 +: 10];
  wire [9:0] bottom_0 = rec_data[120 +: 10];
  wire [9:0] bottom_1 = rec_data[130 +: 10];
  wire [9:0] bottom_2 = rec_data[140 +: 10];

  // Repeat the corner sample for rows below and columns right of the picture
  wire [3:0] rows_missing    = y == height_last ? 4'd15 - k : 4'd0;
  wire [4:0] columns_missing = column_last ? 5'd16 - w : 5'd0;

  wire [15:0] column_pad  = corner * rows_missing * 3'd4;
  wire [15:0] row_pad     = corner * columns_missing * 3'd4;
  wire [15:0] column_part = right_0 + right_1 + right_2 + corner + column_pad;
  wire [15:0] row_part    = bottom_0 + bottom_1 + bottom_2 + corner + row_pad;

  wire        gclk_part;
  reg  [15:0] column_part_q;
  reg  [15:0] row_part_q;

  clock_gate u_cg_part (.clk(clk), .en((advance && !phase) || rst_q), .test_en(scan_en), .gclk(gclk_part));

  always @(posedge gclk_part) begin
    column_part_q <= column_part;
    row_part_q    <= row_part;
  end

  // Accumulate the last column and the bottom row of each VPDU in the second cycle of a slot
  wire [63:0] column_sums;
  wire [63:0] row_sums;

  genvar v;
  generate
    for (v = 0; v < 4; v = v + 1) begin : g_sum
      wire gclk_column;
      wire gclk_row;

      clock_gate u_cg_column (.clk(clk), .en((advance && phase && blk_valid && vpdu == v && column_last) || rst_q),
                              .test_en(scan_en), .gclk(gclk_column));
      clock_gate u_cg_row (.clk(clk), .en((advance && phase && blk_valid && vpdu == v && row_bottom) || rst_q),
                           .test_en(scan_en), .gclk(gclk_row));

      reg [15:0] column_sum;
      reg [15:0] row_sum;

      always @(posedge gclk_column)
        column_sum <= (k == 4'd0 ? 16'd0 : column_sum) + column_part_q;

      always @(posedge gclk_row)
        row_sum <= (row_first ? 16'd0 : row_sum) + row_part_q;

      assign column_sums[v * 16 +: 16] = column_sum;
      assign row_sums[v * 16 +: 16]    = row_sum;
    end
  endgenerate

  // Latch the neighbour sums at the first block of a VPDU
  wire trigger = step && !phase && blk_valid && vpdu_first;

  wire       gclk_latch;
  reg [1:0]  vpdu_d;
  reg [1:0]  ssrc_d;
  reg        left_available_d;
  reg        above_available_d;
  reg [15:0] left_d;
  reg [15:0] above_d;
  reg [5:0]  cx_d;
  reg        next_needs_above_d;

  clock_gate u_cg_latch (.clk(clk), .en(trigger || rst_q), .test_en(scan_en), .gclk(gclk_latch));

  always @(posedge gclk_latch) begin
    vpdu_d             <= vpdu;
    ssrc_d             <= rec_data[371:370];
    left_available_d   <= u != 7'd0;
    above_available_d  <= vpdu[1] || cy != 6'd0;
    left_d             <= column_sums[(vpdu ^ 2'd1) * 16 +: 16];
    above_d            <= row_sums[(vpdu ^ 2'd2) * 16 +: 16];
    cx_d               <= cx;
    next_needs_above_d <= cx == cx_last || cy != 6'd0;
  end

  // Above sums of the top VPDUs come from the previous CTU row
  reg        pending;
  reg        rounding;
  reg        above_next_valid;
  reg        fill_from_write;
  reg        write_due;
  reg        write_right;
  reg [5:0]  write_cx;
  reg        last_write_valid;
  reg [31:0] above_next;
  reg [15:0] above_right;

  wire       top_left_wait = vpdu_d == TL && above_available_d && !above_next_valid;
  wire       average_step  = step && pending && !top_left_wait;
  wire       top_left_done = average_step && vpdu_d == TL;
  wire [15:0] above_sum    = vpdu_d == TL ? above_next[15:0] : vpdu_d == TR ? above_right : above_d;

  wire [5:0] next_cx     = cx_d == cx_last ? 6'd0 : cx_d + 6'd1;
  wire       fetch_self  = top_left_done && next_needs_above_d && next_cx == cx_d;
  wire       fetch_last  = top_left_done && next_needs_above_d && next_cx != cx_d && last_write_valid && sum_wr_addr == next_cx;
  wire       fetch_read  = top_left_done && next_needs_above_d && next_cx != cx_d && !(last_write_valid && sum_wr_addr == next_cx);
  wire       write_start = write_due && !sum_wr_req;
  wire [31:0] write_word = {write_right ? row_sums[BR * 16 +: 16] : 16'd0, row_sums[BL * 16 +: 16]};

  wire gclk_above;
  wire gclk_right;

  clock_gate u_cg_above (.clk(clk), .en(sum_rd_valid || fetch_last || (write_start && fill_from_write) || rst_q),
                         .test_en(scan_en), .gclk(gclk_above));
  clock_gate u_cg_right (.clk(clk), .en(top_left_done || rst_q), .test_en(scan_en), .gclk(gclk_right));

  always @(posedge gclk_above)
    above_next <= sum_rd_valid ? sum_rd_data : fetch_last ? sum_wr_data : write_word;

  always @(posedge gclk_right)
    above_right <= above_next[31:16];

  // Request and write handshakes run in stalled cycles too
  always @(posedge clk)
    if (rst_q) begin
      sum_rd_req       <= 1'b0;
      sum_rd_addr      <= 6'd0;
      sum_wr_req       <= 1'b0;
      sum_wr_addr      <= 6'd0;
      above_next_valid <= 1'b0;
      fill_from_write  <= 1'b0;
      write_due        <= 1'b0;
      write_right      <= 1'b0;
      write_cx         <= 6'd0;
      last_write_valid <= 1'b0;
    end else begin
      if (sum_rd_valid)
        sum_rd_req <= 1'b0;
      else if (fetch_read)
        sum_rd_req <= 1'b1;

      if (fetch_read)
        sum_rd_addr <= next_cx;

      if (sum_wr_ack)
        sum_wr_req <= 1'b0;
      else if (write_start)
        sum_wr_req <= 1'b1;

      if (write_start)
        sum_wr_addr <= write_cx;

      if (sum_rd_valid || fetch_last || (write_start && fill_from_write))
        above_next_valid <= 1'b1;
      else if (top_left_done || (trigger && pic_first))
        above_next_valid <= 1'b0;

      if (fetch_self)
        fill_from_write <= 1'b1;
      else if (write_start || (trigger && pic_first))
        fill_from_write <= 1'b0;

      if (step && phase && blk_valid && row_bottom && column_last && ctu_last) begin
        write_due   <= 1'b1;
        write_right <= vpdu == BR;
        write_cx    <= cx;
      end else if (write_start) begin
        write_due <= 1'b0;
      end

      if (write_start)
        last_write_valid <= 1'b1;
      else if (trigger && pic_first)
        last_write_valid <= 1'b0;
    end

  wire gclk_write;

  clock_gate u_cg_write (.clk(clk), .en(write_start || rst_q), .test_en(scan_en), .gclk(gclk_write));

  always @(posedge gclk_write)
    sum_wr_data <= write_word;

  // Average the available neighbour sums
  wire [16:0] both_sum = left_d + above_sum + 17'd64;
  wire [16:0] one_sum  = (left_available_d ? left_d : above_sum) + 17'd32;
  wire [9:0]  average  = left_available_d && above_available_d ? both_sum[16:7] :
                         left_available_d || above_available_d ? one_sum[15:6] :
                         10'd512;

  wire       gclk_average;
  reg  [9:0] average_q;

  clock_gate u_cg_average (.clk(clk), .en(average_step || rst_q), .test_en(scan_en), .gclk(gclk_average));

  always @(posedge gclk_average)
    average_q <= average;

  // Look up the scale, or reuse the scale of the VPDU that ssrc names
  wire [15:0] select;
  wire [3:0]  index;

  lff_piece_index u_index (
    .value   (average_q),
    .pivot   (pivot),
    .min_bin (min_bin),
    .max_bin (max_bin),
    .select  (select),
    .index   (index)
  );

  reg [15:0] table_scale;
  integer    b;

  always @(*) begin
    table_scale = 16'd0;
    for (b = 0; b < 16; b = b + 1)
      table_scale = table_scale | (chroma_scale[b * 16 +: 16] & {16{select[b]}});
  end

  wire [47:0] saved_scales;
  wire [1:0]  source = vpdu_d ^ ssrc_d;
  reg  [15:0] saved_source;

  always @(*)
    case (source)
      2'd1:    saved_source = saved_scales[16 +: 16];
      2'd2:    saved_source = saved_scales[32 +: 16];
      default: saved_source = saved_scales[0 +: 16];
    endcase

  wire [15:0] scale  = ssrc_d == 2'd0 || source == BR ? table_scale : saved_source;

  wire       scale_step = step && rounding;
  wire       gclk_scale;
  reg [15:0] scale_next;

  clock_gate u_cg_scale (.clk(clk), .en(scale_step || rst_q), .test_en(scan_en), .gclk(gclk_scale));

  always @(posedge gclk_scale)
    scale_next <= scale;

  generate
    for (v = 0; v < 3; v = v + 1) begin : g_saved
      wire gclk_saved;

      clock_gate u_cg_saved (.clk(clk), .en((scale_step && vpdu_d == v) || rst_q), .test_en(scan_en), .gclk(gclk_saved));

      reg [15:0] saved_scale;

      always @(posedge gclk_saved)
        saved_scale <= scale;

      assign saved_scales[v * 16 +: 16] = saved_scale;
    end
  endgenerate

  // Count advancing cycles from the end of the slot before the VPDU until its scale is ready
  reg [7:0] latency_count;

  always @(posedge clk)
    if (rst_q) begin
      pending       <= 1'b0;
      rounding      <= 1'b0;
      latency_count <= 8'd0;
      scale_latency <= 8'd0;
    end else if (step) begin
      if (trigger)
        pending <= 1'b1;
      else if (average_step)
        pending <= 1'b0;

      rounding <= average_step;

      if (trigger)
        latency_count <= 8'd3;
      else if ((pending || rounding) && latency_count != 8'hff)
        latency_count <= latency_count + 8'd1;

      if (rounding && latency_count > scale_latency)
        scale_latency <= latency_count;
    end

  lff_chroma_lanes u_lanes (
    .clk         (clk),
    .rst_q       (rst_q),
    .stall_q     (stall_q),
    .phase       (phase),
    .scan_en     (scan_en),
    .rec_data    (rec_data),
    .blk_valid   (blk_valid),
    .vpdu_first  (vpdu_first),
    .cres_enable (cres_enable),
    .scale_next  (scale_next),
    .chroma_out  (chroma_out)
  );

endmodule
