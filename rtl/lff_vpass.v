// Vertical deblocking pass

module lff_vpass (
  input              clk,
  input              rst_q,
  input              scan_en,
  input              stall_q,
  input              phase,
  input      [29:0]  dbf_offsets,

  // step controls, one slot ahead of the data
  input              c_step,
  input              c_blk,
  input      [4:0]   c_yp,
  input              c_row_first,
  input              c_row_last,
  input              c_restore,
  input              c_save,

  // arriving block
  input      [159:0] d_luma,
  input      [79:0]  d_chroma,
  input      [30:0]  d_left,

  // vertical contexts in U2
  output             vc_rd_en,
  output     [4:0]   vc_rd_addr,
  output             vc_wr_en,
  output     [4:0]   vc_wr_addr,
  output     [767:0] vc_wr_data,
  input      [767:0] vc_rd_data,

  // vertical output
  output reg         v_valid,
  output reg [159:0] v_luma,
  output reg [79:0]  v_chroma
);

  localparam SOURCE_EMPTY  = 2'd0;
  localparam SOURCE_MEMORY = 2'd1;
  localparam SOURCE_POST   = 2'd2;
  localparam SOURCE_SAVED  = 2'd3;

  wire slot_end = phase & ~stall_q;

  // Window, post-merge and saved-context registers
  reg  [159:0] window_luma   [0:3];
  reg  [79:0]  window_chroma [0:3];
  reg  [3:0]   window_valid;
  reg  [30:0]  window_field3;

  reg  [479:0] post_luma;
  reg  [239:0] post_chroma;
  reg  [2:0]   post_valid;
  reg  [30:0]  post_field;
  reg  [4:0]   post_yp;
  reg          post_fresh;
  reg          post_save;

  reg  [479:0] saved_luma;
  reg  [239:0] saved_chroma;
  reg  [2:0]   saved_valid;
  reg  [30:0]  saved_field;
  reg  [4:0]   saved_yp;
  reg          saved_full;
  reg          saved_dirty;

  // Stage controls
  reg          arrive_step;
  reg          arrive_blk;
  reg  [4:0]   arrive_yp;
  reg          arrive_row_first;
  reg          arrive_row_last;
  reg          arrive_save;
  reg  [1:0]   arrive_source;

  reg          window_step;
  reg          window_row_first;
  reg          window_row_last;
  reg          window_save;
  reg  [4:0]   window_yp;

  reg          merge_step;
  reg          merge_row_first;
  reg          merge_row_last;
  reg          merge_save;
  reg  [4:0]   merge_yp;
  reg  [30:0]  merge_field3;
  reg  [3:0]   merge_valid;
  reg  [15:0]  merge_mask_luma;
  reg  [7:0]   merge_mask_cb;
  reg  [7:0]   merge_mask_cr;
  reg  [15:0]  window_mask_luma;
  reg  [7:0]   window_mask_cb;
  reg  [7:0]   window_mask_cr;

  // Choose where a restored window comes from
  wire         post_saves;
  wire         next_full;
  wire [4:0]   next_yp;
  wire         take_post;
  wire         take_saved;
  wire         restore_read;

  assign post_saves   = post_fresh & post_save;
  assign next_full    = post_saves | saved_full;
  assign next_yp      = post_saves ? post_yp : saved_yp;
  assign take_post    = merge_step & merge_row_last & merge_save & (merge_yp == c_yp);
  assign take_saved   = ~take_post & next_full & (next_yp == c_yp);
  assign restore_read = c_step & c_row_first & c_restore & ~take_post & ~take_saved;

  assign vc_rd_en   = restore_read & phase;
  assign vc_rd_addr = c_yp;

  // Write the saved context in a phase-1 cycle without a restore
  assign vc_wr_en   = saved_dirty & phase & ~restore_read;
  assign vc_wr_addr = saved_yp;
  assign vc_wr_data = {13'd0, saved_valid, saved_chroma, 1'b0, saved_field, saved_luma};

  // Advance the stage controls every slot
  wire gclk_slot;

  clock_gate u_cg_slot (.clk(clk), .en(slot_end | rst_q), .test_en(scan_en), .gclk(gclk_slot));

  always @(posedge gclk_slot) begin
    arrive_step      <= c_step & ~rst_q;
    arrive_blk       <= c_blk;
    arrive_yp        <= c_yp;
    arrive_row_first <= c_row_first;
    arrive_row_last  <= c_row_last;
    arrive_save      <= c_save;
    arrive_source    <= ~c_restore ? SOURCE_EMPTY : take_post ? SOURCE_POST : take_saved ? SOURCE_SAVED : SOURCE_MEMORY;
    window_step      <= arrive_step & ~rst_q;
    window_row_first <= arrive_row_first;
    window_row_last  <= arrive_row_last;
    window_save      <= arrive_save;
    window_yp        <= arrive_yp;
    merge_step       <= window_step & ~rst_q;
    merge_row_first  <= window_row_first;
    merge_row_last   <= window_row_last;
    merge_save       <= window_save;
    merge_yp         <= window_yp;
    merge_field3     <= window_field3;
    merge_valid      <= window_valid;
    merge_mask_luma  <= window_mask_luma;
    merge_mask_cb    <= window_mask_cb;
    merge_mask_cr    <= window_mask_cr;
  end

  // Restored context
  reg  [479:0] ctx_luma;
  reg  [239:0] ctx_chroma;
  reg  [2:0]   ctx_valid;
  reg  [30:0]  ctx_field;

  always @(*) begin
    case (arrive_source)
      SOURCE_MEMORY: begin
        ctx_luma   = vc_rd_data[479:0];
        ctx_field  = vc_rd_data[510:480];
        ctx_chroma = vc_rd_data[751:512];
        ctx_valid  = vc_rd_data[754:752];
      end
      SOURCE_POST: begin
        ctx_luma   = post_luma;
        ctx_field  = post_field;
        ctx_chroma = post_chroma;
        ctx_valid  = post_valid;
      end
      SOURCE_SAVED: begin
        ctx_luma   = saved_luma;
        ctx_field  = saved_field;
        ctx_chroma = saved_chroma;
        ctx_valid  = saved_valid;
      end
      default: begin
        ctx_luma   = post_luma;
        ctx_field  = post_field;
        ctx_chroma = post_chroma;
        ctx_valid  = 3'd0;
      end
    endcase
  end

  // Next window: restore at a row start, else shift
  wire [159:0] next_luma   [0:3];
  wire [79:0]  next_chroma [0:3];
  wire [3:0]   next_valid;
  wire [30:0]  next_field2;

  assign next_luma[0]   = arrive_row_first ? ctx_luma[159:0]     : window_luma[1];
  assign next_luma[1]   = arrive_row_first ? ctx_luma[319:160]   : window_luma[2];
  assign next_luma[2]   = arrive_row_first ? ctx_luma[479:320]   : window_luma[3];
  assign next_luma[3]   = d_luma;
  assign next_chroma[0] = arrive_row_first ? ctx_chroma[79:0]    : window_chroma[1];
  assign next_chroma[1] = arrive_row_first ? ctx_chroma[159:80]  : window_chroma[2];
  assign next_chroma[2] = arrive_row_first ? ctx_chroma[239:160] : window_chroma[3];
  assign next_chroma[3] = d_chroma;
  assign next_valid     = {arrive_blk, arrive_row_first ? ctx_valid : window_valid[3:1]};
  assign next_field2    = arrive_row_first ? ctx_field : window_field3;

  // Edge thresholds of the edge between positions 1 and 2
  wire [8:0] beta_luma;
  wire [9:0] tc_luma;
  wire [8:0] beta_cb;
  wire [9:0] tc_cb;
  wire [8:0] beta_cr;
  wire [9:0] tc_cr;

  wire [1:0] edge_bs;
  wire [2:0] edge_lenp;
  wire [2:0] edge_lenq;
  wire [6:0] edge_qp;
  wire [1:0] edge_bs_cb;
  wire [1:0] edge_bs_cr;
  wire       edge_clarge;
  wire [6:0] edge_qp_cb;
  wire [6:0] edge_qp_cr;

  lff_edge_field u_field (.field(next_field2), .bs(edge_bs), .lenp(edge_lenp), .lenq(edge_lenq), .qp(edge_qp),
                          .bs_cb(edge_bs_cb), .bs_cr(edge_bs_cr), .clarge(edge_clarge), .qp_cb(edge_qp_cb), .qp_cr(edge_qp_cr));

  lff_edge_param u_param_luma (.bs(edge_bs),    .qp(edge_qp),    .beta_off(dbf_offsets[4:0]),   .tc_off(dbf_offsets[9:5]),   .beta(beta_luma), .tc(tc_luma));
  lff_edge_param u_param_cb   (.bs(edge_bs_cb), .qp(edge_qp_cb), .beta_off(dbf_offsets[14:10]), .tc_off(dbf_offsets[19:15]), .beta(beta_cb),   .tc(tc_cb));
  lff_edge_param u_param_cr   (.bs(edge_bs_cr), .qp(edge_qp_cr), .beta_off(dbf_offsets[24:20]), .tc_off(dbf_offsets[29:25]), .beta(beta_cr),   .tc(tc_cr));

  // Samples that the edge may change, for the merge after the filters
  wire        edge_on;
  wire [2:0]  len_p;
  wire [2:0]  len_q;
  wire [2:0]  span_p;
  wire [2:0]  span_q;
  wire        luma_on;
  wire        cb_on;
  wire        cr_on;
  wire [1:0]  chroma_span;
  wire [15:0] mask_luma;
  wire [7:0]  mask_cb;
  wire [7:0]  mask_cr;

  assign edge_on     = next_valid[1] & next_valid[2];
  assign len_p       = (edge_lenp == 3'd0) ? 3'd1 : edge_lenp;
  assign len_q       = (edge_lenq == 3'd0) ? 3'd1 : edge_lenq;
  assign span_p      = (len_p > 3'd3) ? len_p : (len_q > 3'd3) ? 3'd3 : len_p;
  assign span_q      = (len_q > 3'd3) ? len_q : (len_p > 3'd3) ? 3'd3 : len_q;
  assign luma_on     = edge_on & (edge_bs != 2'd0);
  assign cb_on       = edge_on & ((edge_bs_cb == 2'd2) | ((edge_bs_cb == 2'd1) & edge_clarge));
  assign cr_on       = edge_on & ((edge_bs_cr == 2'd2) | ((edge_bs_cr == 2'd1) & edge_clarge));
  assign chroma_span = edge_clarge ? 2'd3 : 2'd1;

  genvar n;
  generate
    for (n = 0; n < 8; n = n + 1) begin : g_mask_luma
      assign mask_luma[7 - n] = luma_on & (n < span_p);
      assign mask_luma[8 + n] = luma_on & (n < span_q);
    end
    for (n = 0; n < 4; n = n + 1) begin : g_mask_chroma
      assign mask_cb[3 - n] = cb_on & (n < chroma_span);
      assign mask_cb[4 + n] = cb_on & (n < chroma_span);
      assign mask_cr[3 - n] = cr_on & (n < chroma_span);
      assign mask_cr[4 + n] = cr_on & (n < chroma_span);
    end
  endgenerate

  // Load the window once per step
  wire gclk_window;

  clock_gate u_cg_window (.clk(clk), .en((slot_end & arrive_step) | rst_q), .test_en(scan_en), .gclk(gclk_window));

  reg  [1:0]  filter_luma_bs;
  reg  [2:0]  filter_luma_lenp;
  reg  [2:0]  filter_luma_lenq;
  reg  [9:0]  filter_luma_tc;
  reg  [8:0]  filter_luma_beta;
  reg         filter_luma_on;
  reg  [1:0]  filter_cb_bs;
  reg  [9:0]  filter_cb_tc;
  reg  [8:0]  filter_cb_beta;
  reg  [1:0]  filter_cr_bs;
  reg  [9:0]  filter_cr_tc;
  reg  [8:0]  filter_cr_beta;
  reg         filter_clarge;
  reg         filter_chroma_on;

  integer b;

  always @(posedge gclk_window) begin
    for (b = 0; b < 4; b = b + 1) begin
      window_luma[b]   <= next_luma[b];
      window_chroma[b] <= next_chroma[b];
    end
    window_valid     <= next_valid & {4{~rst_q}};
    window_field3    <= d_left;
    window_mask_luma <= mask_luma;
    window_mask_cb   <= mask_cb;
    window_mask_cr   <= mask_cr;
    filter_luma_bs   <= edge_bs;
    filter_luma_lenp <= edge_lenp;
    filter_luma_lenq <= edge_lenq;
    filter_luma_tc   <= tc_luma;
    filter_luma_beta <= beta_luma;
    filter_luma_on   <= edge_on;
    filter_cb_bs     <= edge_bs_cb;
    filter_cb_tc     <= tc_cb;
    filter_cb_beta   <= beta_cb;
    filter_cr_bs     <= edge_bs_cr;
    filter_cr_tc     <= tc_cr;
    filter_cr_beta   <= beta_cr;
    filter_clarge    <= edge_clarge;
    filter_chroma_on <= edge_on;
  end

  // Arrange the window as filter lines
  wire [639:0] luma_lines;
  wire [159:0] cb_lines;
  wire [159:0] cr_lines;
  wire [639:0] luma_filtered;
  wire [159:0] cb_filtered;
  wire [159:0] cr_filtered;

  genvar line;
  genvar sample;
  generate
    for (line = 0; line < 4; line = line + 1) begin : g_luma_line
      for (sample = 0; sample < 16; sample = sample + 1) begin : g_luma_sample
        assign luma_lines[(16 * line + sample) * 10 +: 10] = window_luma[sample / 4][(4 * line + sample % 4) * 10 +: 10];
      end
    end
    for (line = 0; line < 2; line = line + 1) begin : g_chroma_line
      for (sample = 0; sample < 8; sample = sample + 1) begin : g_chroma_sample
        assign cb_lines[(8 * line + sample) * 10 +: 10] = window_chroma[sample / 2][(2 * line + sample % 2) * 10 +: 10];
        assign cr_lines[(8 * line + sample) * 10 +: 10] = window_chroma[sample / 2][40 + (2 * line + sample % 2) * 10 +: 10];
      end
    end
  endgenerate

  // Filter two luma lines a cycle, and Cb then Cr, from phase 0. The results are complete
  // only in phase 1 of the merge slot.
  lff_luma_filter #(.SECOND_PHASE(1)) u_luma_filter (
    .clk          (clk),
    .rst_q        (rst_q),
    .stall_q      (stall_q),
    .scan_en      (scan_en),
    .phase        (phase),
    .lines_in     (luma_lines),
    .bs           (filter_luma_bs),
    .lenp         (filter_luma_lenp),
    .lenq         (filter_luma_lenq),
    .tc           (filter_luma_tc),
    .beta         (filter_luma_beta),
    .ctu_boundary (1'b0),
    .enable       (filter_luma_on),
    .lines_out    (luma_filtered)
  );

  lff_chroma_filter #(.SECOND_PHASE(1)) u_chroma_filter (
    .clk          (clk),
    .rst_q        (rst_q),
    .stall_q      (stall_q),
    .scan_en      (scan_en),
    .phase        (phase),
    .lines_in     ({cr_lines, cb_lines}),
    .bs_cb        (filter_cb_bs),
    .bs_cr        (filter_cr_bs),
    .clarge       (filter_clarge),
    .tc_cb        (filter_cb_tc),
    .tc_cr        (filter_cr_tc),
    .beta_cb      (filter_cb_beta),
    .beta_cr      (filter_cr_beta),
    .ctu_boundary (1'b0),
    .enable       (filter_chroma_on),
    .lines_out    ({cr_filtered, cb_filtered})
  );

  // Merge the filtered edge into the blocks of the earlier steps. The window shifts blocks
  // before their edges are filtered, which is safe because no edge reads a sample that
  // another vertical edge changes, and the changed samples are merged here instead.
  wire [159:0] merged_luma   [0:3];
  wire [79:0]  merged_chroma [0:3];
  wire [159:0] before_luma   [0:2];
  wire [79:0]  before_chroma [0:2];

  assign before_luma[0]   = post_luma[159:0];
  assign before_luma[1]   = post_luma[319:160];
  assign before_luma[2]   = post_luma[479:320];
  assign before_chroma[0] = post_chroma[79:0];
  assign before_chroma[1] = post_chroma[159:80];
  assign before_chroma[2] = post_chroma[239:160];

  genvar block;
  genvar row;
  genvar column;
  generate
    for (block = 0; block < 4; block = block + 1) begin : g_merge
      for (row = 0; row < 4; row = row + 1) begin : g_merge_row
        for (column = 0; column < 4; column = column + 1) begin : g_merge_luma
          if (block == 3) begin : g_new
            assign merged_luma[block][(4 * row + column) * 10 +: 10] = luma_filtered[(16 * row + 4 * block + column) * 10 +: 10];
          end else begin : g_old
            assign merged_luma[block][(4 * row + column) * 10 +: 10] =
              (merge_row_first | merge_mask_luma[4 * block + column]) ? luma_filtered[(16 * row + 4 * block + column) * 10 +: 10]
                                                                : before_luma[block][(4 * row + column) * 10 +: 10];
          end
        end
      end
      for (row = 0; row < 2; row = row + 1) begin : g_merge_chroma_row
        for (column = 0; column < 2; column = column + 1) begin : g_merge_chroma
          if (block == 3) begin : g_new
            assign merged_chroma[block][(2 * row + column) * 10 +: 10]      = cb_filtered[(8 * row + 2 * block + column) * 10 +: 10];
            assign merged_chroma[block][40 + (2 * row + column) * 10 +: 10] = cr_filtered[(8 * row + 2 * block + column) * 10 +: 10];
          end else begin : g_old
            assign merged_chroma[block][(2 * row + column) * 10 +: 10] =
              (merge_row_first | merge_mask_cb[2 * block + column]) ? cb_filtered[(8 * row + 2 * block + column) * 10 +: 10]
                                                              : before_chroma[block][(2 * row + column) * 10 +: 10];
            assign merged_chroma[block][40 + (2 * row + column) * 10 +: 10] =
              (merge_row_first | merge_mask_cr[2 * block + column]) ? cr_filtered[(8 * row + 2 * block + column) * 10 +: 10]
                                                              : before_chroma[block][40 + (2 * row + column) * 10 +: 10];
          end
        end
      end
    end
  endgenerate

  // Keep the merged blocks and send the oldest one on
  wire gclk_post;
  wire gclk_saved;

  clock_gate u_cg_post  (.clk(clk), .en((slot_end & merge_step) | rst_q),          .test_en(scan_en), .gclk(gclk_post));
  clock_gate u_cg_saved (.clk(clk), .en((slot_end & post_saves & ~rst_q) | rst_q), .test_en(scan_en), .gclk(gclk_saved));

  always @(posedge gclk_post) begin
    post_luma   <= {merged_luma[3], merged_luma[2], merged_luma[1]};
    post_chroma <= {merged_chroma[3], merged_chroma[2], merged_chroma[1]};
    post_valid  <= merge_valid[3:1];
    post_field  <= merge_field3;
    post_yp     <= merge_yp;
    v_luma      <= merged_luma[0];
    v_chroma    <= merged_chroma[0];
  end

  always @(posedge gclk_slot)
    v_valid <= merge_step & merge_valid[0] & ~rst_q;

  always @(posedge gclk_saved) begin
    saved_luma   <= post_luma;
    saved_chroma <= post_chroma;
    saved_valid  <= post_valid;
    saved_field  <= post_field;
    saved_yp     <= post_yp;
  end

  // Track the post and saved contexts
  always @(posedge clk) begin
    if (rst_q) begin
      post_fresh  <= 1'b0;
      post_save   <= 1'b0;
      saved_full  <= 1'b0;
      saved_dirty <= 1'b0;
    end else begin
      if (slot_end) begin
        post_fresh <= merge_step;
        if (merge_step)
          post_save <= merge_row_last & merge_save;
        if (post_saves)
          saved_full <= 1'b1;
      end
      if (slot_end & post_saves)
        saved_dirty <= 1'b1;
      else if (vc_wr_en & ~stall_q)
        saved_dirty <= 1'b0;
    end
  end

endmodule
