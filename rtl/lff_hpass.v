// Horizontal deblocking pass

module lff_hpass (
  input              clk,
  input              rst_q,
  input              scan_en,
  input              stall_q,
  input              phase,
  input      [29:0]  dbf_offsets,

  // step controls, one slot before the context read
  input              e_step,
  input              e_readout,
  input              e_pend,
  input              e_top_first,
  input              e_bottom,
  input              e_ctu_edge,
  input              e_lb_read,
  input              e_lb_valid,
  input              e_lb_write,
  input      [1:0]   e_lb_unit,
  input      [7:0]   e_lb_addr,
  input      [1:0]   e_lb_slot,
  input              e_flush,
  input              e_ctx_save,
  input              e_ctx_spare,
  input      [10:0]  e_es_rd_addr,
  input              e_bank,
  input      [3:0]   e_slot,

  // vertical output
  input              v_valid,
  input      [159:0] v_luma,
  input      [79:0]  v_chroma,

  // memories
  output             ctx_rd_en,
  output             ctx_rd_bank,
  output     [3:0]   ctx_rd_addr,
  output             ctx_wr_en,
  output             ctx_wr_bank,
  output     [3:0]   ctx_wr_addr,
  output     [767:0] ctx_wr_data,
  output             lb_rd_en,
  output     [1:0]   lb_rd_unit,
  output     [7:0]   lb_rd_addr,
  output             lb_wr_en,
  output     [1:0]   lb_wr_unit,
  output     [7:0]   lb_wr_addr,
  output     [767:0] lb_wr_data,
  output             es_rd_en,
  output     [10:0]  es_rd_addr,
  input      [767:0] cap_u0,
  input      [767:0] cap_u1,
  input      [767:0] cap_u2_ph0,
  input      [30:0]  cap_es,

  // finished blocks
  output             push,
  output     [239:0] push_data,
  output             push_pend
);

  // Fields of the step controls
  localparam STEP      = 0;
  localparam READOUT   = 1;
  localparam PEND      = 2;
  localparam TOP_FIRST = 3;
  localparam BOTTOM    = 4;
  localparam CTU_EDGE  = 5;
  localparam LB_READ   = 6;
  localparam LB_VALID  = 7;
  localparam LB_WRITE  = 8;
  localparam LB_UNIT   = 9;
  localparam LB_ADDR   = 11;
  localparam LB_SLOT   = 19;
  localparam BANK      = 21;
  localparam SLOT      = 22;
  localparam FLUSH     = 26;
  localparam CTX_SAVE  = 27;
  localparam CTX_SPARE = 28;
  localparam WIDTH     = 29;

  wire slot_end = phase & ~stall_q;
  wire half_end = ~phase & ~stall_q;

  // Step controls by slot: 0 reads, 1 loads the window, 3 merges and sends, 4 sends the second block
  wire [WIDTH-1:0] step_ahead;
  reg  [WIDTH-1:0] step0;
  reg  [WIDTH-1:0] step1;
  reg  [WIDTH-1:0] step2;
  reg  [WIDTH-1:0] step3;
  reg  [WIDTH-1:0] step4;
  reg              forward_two;
  reg              forward_three;

  assign step_ahead = {e_ctx_spare, e_ctx_save, e_flush, e_slot, e_bank, e_lb_slot, e_lb_addr, e_lb_unit, e_lb_write, e_lb_valid,
               e_lb_read, e_ctu_edge, e_bottom, e_top_first, e_pend, e_readout, e_step};

  // Steps that read a context, and steps that write one back
  wire context0 = step0[STEP] & ~step0[READOUT];
  wire context2 = step2[STEP] & ~step2[READOUT] & ~step2[FLUSH];
  wire context3 = step3[STEP] & ~step3[READOUT] & ~step3[FLUSH];

  // Forward a context still on its way back to its unit. A range two or three slots wide
  // revisits a slot before its write-back, so the window takes the filtered context instead.
  wire same_two   = context2 & (step2[BANK] == step0[BANK]) & (step2[SLOT +: 4] == step0[SLOT +: 4]);
  wire same_three = context3 & (step3[BANK] == step0[BANK]) & (step3[SLOT +: 4] == step0[SLOT +: 4]);

  wire gclk_slot;

  clock_gate u_cg_slot (.clk(clk), .en(slot_end | rst_q), .test_en(scan_en), .gclk(gclk_slot));

  always @(posedge gclk_slot) begin
    step0         <= step_ahead & {{(WIDTH-1){1'b1}}, ~rst_q};
    step1         <= step0 & {{(WIDTH-1){1'b1}}, ~rst_q};
    step2         <= step1 & {{(WIDTH-1){1'b1}}, ~rst_q};
    step3         <= step2 & {{(WIDTH-1){1'b1}}, ~rst_q};
    step4         <= step3 & {{(WIDTH-1){1'b1}}, ~rst_q};
    forward_two   <= same_two;
    forward_three <= same_three & ~same_two;
  end

  // Read the top-edge field of the vertical output one slot ahead
  assign es_rd_en   = e_step & ~e_readout & phase;
  assign es_rd_addr = e_es_rd_addr;

  // Take the field in the phase-1 cycle after the read, because the next read may load the capture in a stalled cycle
  reg [30:0] field_b;

  always @(posedge gclk_slot)
    field_b <= cap_es;

  // Read the context and the line-buffer word in phase 0
  assign ctx_rd_en   = context0 & ~step0[CTX_SPARE] & ~same_two & ~same_three & ~phase;
  assign ctx_rd_bank = step0[BANK];
  assign ctx_rd_addr = step0[SLOT +: 4];
  assign lb_rd_en    = step0[STEP] & step0[LB_READ] & ~phase;
  assign lb_rd_unit  = step0[LB_UNIT +: 2];
  assign lb_rd_addr  = step0[LB_ADDR +: 8];

  // Merged window of the step in slot 3 and the registered one of slot 4
  wire [239:0] merged [0:3];
  reg  [239:0] merged_block [0:3];
  reg  [3:0]   merged_block_valid;
  reg  [30:0]  merged_block_field;
  wire [3:0]   merged_valid;
  wire [30:0]  merged_field;

  // Context that a step leaves behind
  function [767:0] context_word;
    input         bottom;
    input [239:0] block1;
    input [239:0] block2;
    input [239:0] block3;
    input [3:0]   valid;
    input [30:0]  field;
    reg   [239:0] slot0;
    begin
      slot0 = bottom ? block2 : block1;
      context_word = {13'd0, bottom ? {valid[3], 2'b00} : valid[3:1],
                      block3[239:160], block2[239:160], slot0[239:160],
                      1'b0, field,
                      block3[159:0], block2[159:0], slot0[159:0]};
    end
  endfunction

  wire [767:0] forward_word_two   = context_word(step3[BOTTOM], merged[1], merged[2], merged[3], merged_valid, merged_field);
  wire [767:0] forward_word_three = context_word(step4[BOTTOM], merged_block[1], merged_block[2], merged_block[3], merged_block_valid, merged_block_field);
  wire [767:0] memory_word        = step1[CTX_SPARE] ? cap_u2_ph0 : step1[BANK] ? cap_u1 : cap_u0;
  wire [767:0] context_in         = forward_two ? forward_word_two : forward_three ? forward_word_three : memory_word;

  // Line-buffer block of the step
  wire [767:0] lb_word  = (step1[LB_UNIT +: 2] == 2'd2) ? cap_u2_ph0 : (step1[LB_UNIT +: 2] == 2'd1) ? cap_u1 : cap_u0;
  wire [1:0]   lb_index = step1[LB_SLOT +: 2];
  reg  [239:0] lb_block;

  always @(*)
    case (lb_index)
      2'd1:    lb_block = {lb_word[592 +: 80], lb_word[160 +: 160]};
      2'd2:    lb_block = {lb_word[672 +: 80], lb_word[320 +: 160]};
      default: lb_block = {lb_word[512 +: 80], lb_word[0 +: 160]};
    endcase

  // Deferred flags of the 32 contexts
  reg  [15:0] deferred0;
  reg  [15:0] deferred1;
  wire        deferred_now = step1[BANK] ? deferred1[step1[SLOT +: 4]] : deferred0[step1[SLOT +: 4]];

  // Window of the step
  wire [239:0] context_block [0:2];
  wire [2:0]   context_valid;
  wire [239:0] next_block [0:3];
  wire [3:0]   next_valid;
  wire [30:0]  next_field;

  genvar n;
  generate
    for (n = 0; n < 3; n = n + 1) begin : g_context
      assign context_block[n] = {context_in[512 + 80 * n +: 80], context_in[160 * n +: 160]};
    end
  endgenerate

  assign context_valid = context_in[754:752];
  assign next_field    = context_in[510:480];

  assign next_block[0] = step1[READOUT] ? lb_block : context_block[0];
  assign next_block[1] = context_block[1];
  assign next_block[2] = step1[TOP_FIRST] ? lb_block : context_block[2];
  assign next_block[3] = {v_chroma, v_luma};

  assign next_valid[0] = step1[READOUT] ? 1'b1 : (step1[TOP_FIRST] | step1[FLUSH]) ? deferred_now : context_valid[0];
  assign next_valid[1] = ~step1[READOUT] & ~step1[TOP_FIRST] & ~step1[FLUSH] & context_valid[1];
  assign next_valid[2] = step1[TOP_FIRST] ? step1[LB_VALID] : ~step1[READOUT] & ~step1[FLUSH] & context_valid[2];
  assign next_valid[3] = ~step1[READOUT] & ~step1[FLUSH] & v_valid;

  // Thresholds of the two edges
  wire [8:0] beta_luma;
  wire [9:0] tc_luma;
  wire [8:0] beta_cb;
  wire [9:0] tc_cb;
  wire [8:0] beta_cr;
  wire [9:0] tc_cr;
  wire [8:0] beta_weak;
  wire [9:0] tc_weak;

  wire [1:0] edge_bs;
  wire [2:0] edge_lenp;
  wire [2:0] edge_lenq;
  wire [6:0] edge_qp;
  wire [1:0] edge_bs_cb;
  wire [1:0] edge_bs_cr;
  wire       edge_clarge;
  wire [6:0] edge_qp_cb;
  wire [6:0] edge_qp_cr;
  wire [1:0] weak_bs;
  wire [6:0] weak_qp;

  lff_edge_field u_field (.field(next_field), .bs(edge_bs), .lenp(edge_lenp), .lenq(edge_lenq), .qp(edge_qp),
                          .bs_cb(edge_bs_cb), .bs_cr(edge_bs_cr), .clarge(edge_clarge), .qp_cb(edge_qp_cb), .qp_cr(edge_qp_cr));
  lff_edge_field u_field_weak (.field(field_b), .bs(weak_bs), .lenp(), .lenq(), .qp(weak_qp),
                               .bs_cb(), .bs_cr(), .clarge(), .qp_cb(), .qp_cr());

  lff_edge_param u_param_luma (.bs(edge_bs),    .qp(edge_qp),    .beta_off(dbf_offsets[4:0]),   .tc_off(dbf_offsets[9:5]),   .beta(beta_luma), .tc(tc_luma));
  lff_edge_param u_param_cb   (.bs(edge_bs_cb), .qp(edge_qp_cb), .beta_off(dbf_offsets[14:10]), .tc_off(dbf_offsets[19:15]), .beta(beta_cb),   .tc(tc_cb));
  lff_edge_param u_param_cr   (.bs(edge_bs_cr), .qp(edge_qp_cr), .beta_off(dbf_offsets[24:20]), .tc_off(dbf_offsets[29:25]), .beta(beta_cr),   .tc(tc_cr));
  lff_edge_param u_param_weak (.bs(weak_bs),    .qp(weak_qp),    .beta_off(dbf_offsets[4:0]),   .tc_off(dbf_offsets[9:5]),   .beta(beta_weak), .tc(tc_weak));

  // Load the window in phase 0 of slot 1
  wire gclk_window;

  clock_gate u_cg_window (.clk(clk), .en((half_end & step1[STEP]) | rst_q), .test_en(scan_en), .gclk(gclk_window));

  reg  [239:0] window_block [0:3];
  reg  [3:0]   window_valid;
  reg  [30:0]  window_field_b;
  reg  [1:0]   filter_luma_bs;
  reg  [2:0]   filter_luma_lenp;
  reg  [2:0]   filter_luma_lenq;
  reg  [9:0]   filter_luma_tc;
  reg  [8:0]   filter_luma_beta;
  reg  [1:0]   filter_cb_bs;
  reg  [9:0]   filter_cb_tc;
  reg  [8:0]   filter_cb_beta;
  reg  [1:0]   filter_cr_bs;
  reg  [9:0]   filter_cr_tc;
  reg  [8:0]   filter_cr_beta;
  reg          filter_clarge;
  reg          filter_ctu_edge;
  reg          filter_ctu_chroma;
  reg          filter_edge_on;
  reg  [1:0]   filter_weak_bs;
  reg  [9:0]   filter_weak_tc;
  reg  [8:0]   filter_weak_beta;
  reg          filter_weak_on;

  integer b;

  always @(posedge gclk_window) begin
    for (b = 0; b < 4; b = b + 1)
      window_block[b] <= next_block[b];
    window_valid       <= next_valid & {4{~rst_q}};
    window_field_b     <= field_b;
    filter_luma_bs     <= edge_bs;
    filter_luma_lenp   <= edge_lenp;
    filter_luma_lenq   <= edge_lenq;
    filter_luma_tc     <= tc_luma;
    filter_luma_beta   <= beta_luma;
    filter_cb_bs       <= edge_bs_cb;
    filter_cb_tc       <= tc_cb;
    filter_cb_beta     <= beta_cb;
    filter_cr_bs       <= edge_bs_cr;
    filter_cr_tc       <= tc_cr;
    filter_cr_beta     <= beta_cr;
    filter_clarge      <= edge_clarge;
    filter_ctu_edge    <= step1[CTU_EDGE];
    filter_ctu_chroma  <= step1[CTU_EDGE];
    filter_edge_on     <= next_valid[1] & next_valid[2];
    filter_weak_bs     <= weak_bs;
    filter_weak_tc     <= tc_weak;
    filter_weak_beta   <= beta_weak;
    filter_weak_on     <= step1[BOTTOM] & next_valid[2] & next_valid[3];
  end

  // Set a deferred flag in a bottom row and clear it where it is sent
  always @(posedge clk) begin
    if (rst_q) begin
      deferred0 <= 16'd0;
      deferred1 <= 16'd0;
    end else if (half_end & step1[STEP] & ~step1[READOUT] & (step1[BOTTOM] | step1[TOP_FIRST] | step1[FLUSH])) begin
      if (step1[BANK])
        deferred1[step1[SLOT +: 4]] <= step1[BOTTOM] & next_valid[2];
      else
        deferred0[step1[SLOT +: 4]] <= step1[BOTTOM] & next_valid[2];
    end
  end

  // Arrange the window as filter lines along block columns
  wire [639:0] luma_lines;
  wire [159:0] cb_lines;
  wire [159:0] cr_lines;
  wire [239:0] weak_lines;
  wire [639:0] luma_filtered;
  wire [159:0] cb_filtered;
  wire [159:0] cr_filtered;
  wire [79:0]  weak_filtered;

  genvar line;
  genvar sample;
  generate
    for (line = 0; line < 4; line = line + 1) begin : g_luma_line
      for (sample = 0; sample < 16; sample = sample + 1) begin : g_luma_sample
        assign luma_lines[(16 * line + sample) * 10 +: 10] = window_block[sample / 4][(4 * (sample % 4) + line) * 10 +: 10];
      end
      for (sample = 0; sample < 3; sample = sample + 1) begin : g_weak_sample
        assign weak_lines[line * 60 + sample * 10 +: 10]      = window_block[2][(4 * (sample + 1) + line) * 10 +: 10];
        assign weak_lines[line * 60 + 30 + sample * 10 +: 10] = window_block[3][(4 * sample + line) * 10 +: 10];
      end
    end
    for (line = 0; line < 2; line = line + 1) begin : g_chroma_line
      for (sample = 0; sample < 8; sample = sample + 1) begin : g_chroma_sample
        assign cb_lines[(8 * line + sample) * 10 +: 10] = window_block[sample / 2][160 + (2 * (sample % 2) + line) * 10 +: 10];
        assign cr_lines[(8 * line + sample) * 10 +: 10] = window_block[sample / 2][200 + (2 * (sample % 2) + line) * 10 +: 10];
      end
    end
  endgenerate

  // Filter two luma lines a cycle, and Cb then Cr, from phase 1. The results are complete
  // only in phase 0 of slot 3, where they are merged, forwarded and registered.
  lff_luma_filter #(.SECOND_PHASE(0)) u_luma_filter (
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
    .ctu_boundary (filter_ctu_edge),
    .enable       (filter_edge_on),
    .lines_out    (luma_filtered)
  );

  lff_chroma_filter #(.SECOND_PHASE(0)) u_chroma_filter (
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
    .ctu_boundary (filter_ctu_chroma),
    .enable       (filter_edge_on),
    .lines_out    ({cr_filtered, cb_filtered})
  );

  lff_luma_weak #(.SECOND_PHASE(0)) u_weak_filter (
    .clk       (clk),
    .rst_q     (rst_q),
    .stall_q   (stall_q),
    .scan_en   (scan_en),
    .phase     (phase),
    .lines_in  (weak_lines),
    .bs        (filter_weak_bs),
    .tc        (filter_weak_tc),
    .beta      (filter_weak_beta),
    .enable    (filter_weak_on),
    .lines_out (weak_filtered)
  );

  // Carry the window flags to the merge
  reg [3:0]  valid_later;
  reg [30:0] field_b_later;
  reg [3:0]  valid_merge;
  reg [30:0] field_b_merge;

  always @(posedge gclk_slot) begin
    valid_later   <= window_valid;
    field_b_later <= window_field_b;
    valid_merge   <= valid_later;
    field_b_merge <= field_b_later;
  end

  assign merged_valid = valid_merge;
  assign merged_field = field_b_merge;

  // Rebuild blocks from the filtered lines, with the second edge of a bottom row
  genvar block;
  genvar row;
  genvar column;
  generate
    for (block = 0; block < 4; block = block + 1) begin : g_merge
      for (row = 0; row < 4; row = row + 1) begin : g_merge_row
        for (column = 0; column < 4; column = column + 1) begin : g_merge_luma
          if (block == 2 && row == 3) begin : g_weak_p
            assign merged[block][(4 * row + column) * 10 +: 10] =
              step3[BOTTOM] ? weak_filtered[column * 20 +: 10] : luma_filtered[(16 * column + 4 * block + row) * 10 +: 10];
          end else if (block == 3 && row == 0) begin : g_weak_q
            assign merged[block][(4 * row + column) * 10 +: 10] =
              step3[BOTTOM] ? weak_filtered[column * 20 + 10 +: 10] : luma_filtered[(16 * column + 4 * block + row) * 10 +: 10];
          end else begin : g_plain
            assign merged[block][(4 * row + column) * 10 +: 10] = luma_filtered[(16 * column + 4 * block + row) * 10 +: 10];
          end
        end
      end
      for (row = 0; row < 2; row = row + 1) begin : g_merge_chroma_row
        for (column = 0; column < 2; column = column + 1) begin : g_merge_chroma
          assign merged[block][160 + (2 * row + column) * 10 +: 10] = cb_filtered[(8 * column + 2 * block + row) * 10 +: 10];
          assign merged[block][200 + (2 * row + column) * 10 +: 10] = cr_filtered[(8 * column + 2 * block + row) * 10 +: 10];
        end
      end
    end
  endgenerate

  // Register the merged window in phase 0 of slot 3
  wire gclk_merged_block;

  clock_gate u_cg_merged_block (.clk(clk), .en((half_end & step3[STEP]) | rst_q), .test_en(scan_en), .gclk(gclk_merged_block));

  always @(posedge gclk_merged_block) begin
    for (b = 0; b < 4; b = b + 1)
      merged_block[b] <= merged[b];
    merged_block_valid <= merged_valid & {4{~rst_q}};
    merged_block_field <= merged_field;
  end

  // Write the context back in phase 1 of slot 3
  assign ctx_wr_en   = context3 & phase;
  assign ctx_wr_bank = step3[BANK];
  assign ctx_wr_addr = step3[SLOT +: 4];
  assign ctx_wr_data = context_word(step3[BOTTOM], merged_block[1], merged_block[2], merged_block[3], merged_block_valid, merged_block_field);

  // Send the first block in phase 1 of slot 3 and a bottom row's second one in phase 0 of slot 4
  wire push_first  = step3[STEP] & merged_block_valid[0] & phase;
  wire push_second = step4[STEP] & step4[BOTTOM] & merged_block_valid[1] & ~phase;

  assign push      = push_first | push_second;
  assign push_data = phase ? merged_block[0] : merged_block[1];
  assign push_pend = phase & step3[PEND];

  // Assemble line-buffer words from bottom-row blocks
  wire         assemble = half_end & step3[STEP] & step3[BOTTOM];
  wire [1:0]   now_slot = step3[LB_SLOT +: 2];
  reg  [239:0] assembly0;
  reg  [239:0] assembly1;
  reg  [239:0] assembly2;
  wire         gclk_assembly0;
  wire         gclk_assembly1;
  wire         gclk_assembly2;

  clock_gate u_cg_assembly0 (.clk(clk), .en((assemble & (now_slot == 2'd0)) | rst_q), .test_en(scan_en), .gclk(gclk_assembly0));
  clock_gate u_cg_assembly1 (.clk(clk), .en((assemble & (now_slot == 2'd1)) | rst_q), .test_en(scan_en), .gclk(gclk_assembly1));
  clock_gate u_cg_assembly2 (.clk(clk), .en((assemble & (now_slot == 2'd2)) | rst_q), .test_en(scan_en), .gclk(gclk_assembly2));

  always @(posedge gclk_assembly0)
    assembly0 <= merged[3];

  always @(posedge gclk_assembly1)
    assembly1 <= merged[3];

  always @(posedge gclk_assembly2)
    assembly2 <= merged[3];

  function [767:0] line_word;
    input [239:0] block0;
    input [239:0] block1;
    input [239:0] block2;
    line_word = {16'd0, block2[239:160], block1[239:160], block0[239:160],
                 32'd0, block2[159:0], block1[159:0], block0[159:0]};
  endfunction

  // Write U0 and U1 words in phase 1 of slot 3
  wire uo_write = step3[STEP] & step3[BOTTOM] & step3[LB_WRITE] & (step3[LB_UNIT +: 2] != 2'd2);

  // Write U2 words in phase 0 of slot 3, or of slot 4 when a line-buffer read holds U2
  wire u2_read    = step0[STEP] & step0[LB_READ] & (step0[LB_UNIT +: 2] == 2'd2);
  wire u2_now     = step3[STEP] & step3[BOTTOM] & step3[LB_WRITE] & (step3[LB_UNIT +: 2] == 2'd2) & ~phase & ~u2_read;
  reg  u2_later;
  reg  [7:0] u2_later_addr;

  always @(posedge clk) begin
    if (rst_q)
      u2_later <= 1'b0;
    else if (half_end)
      u2_later <= step3[STEP] & step3[BOTTOM] & step3[LB_WRITE] & (step3[LB_UNIT +: 2] == 2'd2) & u2_read;
  end

  always @(posedge clk)
    if (half_end)
      u2_later_addr <= step3[LB_ADDR +: 8];

  wire [239:0] now_block0 = (now_slot == 2'd0) ? merged[3] : assembly0;
  wire [239:0] now_block1 = (now_slot == 2'd1) ? merged[3] : assembly1;
  wire [239:0] now_block2 = (now_slot == 2'd2) ? merged[3] : assembly2;

  // Save a context that u = 2 overwrites in a cut last CTU row, in phase 0 of slot 1
  wire ctx_save_now = step1[STEP] & step1[CTX_SAVE] & ~phase;

  assign lb_wr_en   = (uo_write & phase) | u2_now | (u2_later & ~phase) | ctx_save_now;
  assign lb_wr_unit = phase ? step3[LB_UNIT +: 2] : 2'd2;
  assign lb_wr_addr = phase ? step3[LB_ADDR +: 8] : u2_later ? u2_later_addr : ctx_save_now ? 8'd252 + {4'd0, step1[SLOT +: 4]} : step3[LB_ADDR +: 8];
  assign lb_wr_data = ctx_save_now                  ? memory_word
                    : (phase | u2_later)            ? line_word(assembly0, assembly1, assembly2)
                    :                                 line_word(now_block0, now_block1, now_block2);

endmodule
