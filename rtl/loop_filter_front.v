// Loop-filter front end

module loop_filter_front (
  input          clk,
  input          rst_n,
  input          axi_clk,
  input          axi_rst_n,

  input          rec_valid,
  output         rec_ready,
  input  [383:0] rec_data,
  input          edge_valid,
  output         edge_ready,
  input  [63:0]  edge_data,
  output         out_valid,
  input          out_ready,
  output [255:0] out_data,

  input          axi_awvalid,
  output         axi_awready,
  input  [11:0]  axi_awaddr,
  input          axi_wvalid,
  output         axi_wready,
  input  [31:0]  axi_wdata,
  input  [3:0]   axi_wstrb,
  output         axi_bvalid,
  input          axi_bready,
  output [1:0]   axi_bresp,
  input          axi_arvalid,
  output         axi_arready,
  input  [11:0]  axi_araddr,
  output         axi_rvalid,
  input          axi_rready,
  output [31:0]  axi_rdata,
  output [1:0]   axi_rresp,

  input          scan_en,
  input  [15:0]  scan_in,
  output [15:0]  scan_out
);

  // Scan chains are stitched by the layout flow
  assign scan_out = 16'd0;

  // Resets and stall
  wire rst_q;
  wire axi_rst_q;
  wire stall_q;
  wire phase;

  lff_reset u_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .axi_clk   (axi_clk),
    .axi_rst_n (axi_rst_n),
    .rst_q     (rst_q),
    .axi_rst_q (axi_rst_q)
  );

  lff_stall u_stall (
    .clk       (clk),
    .rst_q     (rst_q),
    .scan_en   (scan_en),
    .out_ready (out_ready),
    .stall_q   (stall_q),
    .phase     (phase)
  );

  wire slot_end = phase & ~stall_q;

  // Registers and active tables
  wire [31:0]  sh_ctrl;
  wire [31:0]  sh_pic_size;
  wire [31:0]  sh_dbf_offsets;
  wire [31:0]  sh_lmcs_bins;
  wire [186:0] sh_pivot;
  wire [255:0] sh_inv_scale;
  wire [255:0] sh_chroma_scale;
  wire         commit_req;
  wire         commit_ack;
  wire [7:0]   scale_latency;
  wire [31:0]  act_ctrl;
  wire [31:0]  act_pic_size;
  wire [31:0]  act_dbf_offsets;
  wire [31:0]  act_lmcs_bins;
  wire [186:0] act_pivot;
  wire [255:0] act_inv_scale;
  wire [255:0] act_chroma_scale;
  wire         load;

  lff_axi_regs u_axi_regs (
    .axi_clk         (axi_clk),
    .axi_rst_q       (axi_rst_q),
    .scan_en         (scan_en),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .sh_ctrl         (sh_ctrl),
    .sh_pic_size     (sh_pic_size),
    .sh_dbf_offsets  (sh_dbf_offsets),
    .sh_lmcs_bins    (sh_lmcs_bins),
    .sh_pivot        (sh_pivot),
    .sh_inv_scale    (sh_inv_scale),
    .sh_chroma_scale (sh_chroma_scale),
    .commit_req      (commit_req),
    .commit_ack      (commit_ack),
    .scale_latency   (scale_latency)
  );

  lff_tables u_tables (
    .clk              (clk),
    .rst_q            (rst_q),
    .stall_q          (stall_q),
    .scan_en          (scan_en),
    .sh_ctrl          (sh_ctrl),
    .sh_pic_size      (sh_pic_size),
    .sh_dbf_offsets   (sh_dbf_offsets),
    .sh_lmcs_bins     (sh_lmcs_bins),
    .sh_pivot         (sh_pivot),
    .sh_inv_scale     (sh_inv_scale),
    .sh_chroma_scale  (sh_chroma_scale),
    .commit_req       (commit_req),
    .commit_ack       (commit_ack),
    .load             (load),
    .act_ctrl         (act_ctrl),
    .act_pic_size     (act_pic_size),
    .act_dbf_offsets  (act_dbf_offsets),
    .act_lmcs_bins    (act_lmcs_bins),
    .act_pivot        (act_pivot),
    .act_inv_scale    (act_inv_scale),
    .act_chroma_scale (act_chroma_scale)
  );

  // Input stage
  wire         s0_blk;
  wire [383:0] s0_rec;
  wire [30:0]  s0_left;
  wire [10:0]  s0_x;
  wire [10:0]  s0_y;
  wire [6:0]   s0_u;
  wire [1:0]   s0_vpdu;
  wire [3:0]   s0_k;
  wire [3:0]   s0_i;
  wire [4:0]   s0_w;
  wire [5:0]   s0_cx;
  wire [5:0]   s0_cy;
  wire         s0_row_first;
  wire         s0_row_last;
  wire         s0_vpdu_first;
  wire         s0_pic_first;
  wire         s0_vstep;
  wire         s0_restore;
  wire         s0_save;
  wire         s0_hstep;
  wire         s0_readout;
  wire         s0_pend;
  wire         s0_top_first;
  wire         s0_bottom;
  wire         s0_ctu_edge;
  wire         s0_lb_read;
  wire         s0_lb_valid;
  wire         s0_lb_write;
  wire [1:0]   s0_lb_unit;
  wire [7:0]   s0_lb_addr;
  wire [1:0]   s0_lb_slot;
  wire         s0_flush;
  wire         s0_ctx_save;
  wire         s0_ctx_spare;
  wire [10:0]  s0_es_rd_addr;
  wire         es_wr_en;
  wire [10:0]  es_wr_addr;
  wire [30:0]  es_wr_data;
  wire         picture_sent;

  lff_input u_input (
    .clk            (clk),
    .rst_q          (rst_q),
    .scan_en        (scan_en),
    .stall_q        (stall_q),
    .phase          (phase),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_data       (rec_data),
    .edge_valid     (edge_valid),
    .edge_ready     (edge_ready),
    .edge_data      (edge_data),
    .commit_req     (commit_req),
    .commit_ack     (commit_ack),
    .sh_pic_size    (sh_pic_size),
    .act_pic_size   (act_pic_size),
    .dbf_disable    (act_ctrl[2]),
    .load           (load),
    .picture_sent   (picture_sent),
    .s0_blk         (s0_blk),
    .s0_rec         (s0_rec),
    .s0_left        (s0_left),
    .s0_x           (s0_x),
    .s0_y           (s0_y),
    .s0_u           (s0_u),
    .s0_vpdu        (s0_vpdu),
    .s0_k           (s0_k),
    .s0_i           (s0_i),
    .s0_w           (s0_w),
    .s0_cx          (s0_cx),
    .s0_cy          (s0_cy),
    .s0_row_first   (s0_row_first),
    .s0_row_last    (s0_row_last),
    .s0_vpdu_first  (s0_vpdu_first),
    .s0_pic_first   (s0_pic_first),
    .s0_vstep       (s0_vstep),
    .s0_restore     (s0_restore),
    .s0_save        (s0_save),
    .s0_hstep       (s0_hstep),
    .s0_readout     (s0_readout),
    .s0_pend        (s0_pend),
    .s0_top_first   (s0_top_first),
    .s0_bottom      (s0_bottom),
    .s0_ctu_edge    (s0_ctu_edge),
    .s0_lb_read     (s0_lb_read),
    .s0_lb_valid    (s0_lb_valid),
    .s0_lb_write    (s0_lb_write),
    .s0_lb_unit     (s0_lb_unit),
    .s0_lb_addr     (s0_lb_addr),
    .s0_lb_slot     (s0_lb_slot),
    .s0_flush       (s0_flush),
    .s0_ctx_save    (s0_ctx_save),
    .s0_ctx_spare   (s0_ctx_spare),
    .s0_es_rd_addr  (s0_es_rd_addr),
    .es_wr_en       (es_wr_en),
    .es_wr_addr     (es_wr_addr),
    .es_wr_data     (es_wr_data)
  );

  // Inverse mapping, half a block a cycle
  wire [79:0] luma_mapped;

  lff_lmcs u_lmcs (
    .clk         (clk),
    .rst_q       (rst_q),
    .stall_q     (stall_q),
    .scan_en     (scan_en),
    .luma_in     (phase ? s0_rec[159:80] : s0_rec[79:0]),
    .lmcs_enable (act_ctrl[0]),
    .min_bin     (act_lmcs_bins[3:0]),
    .max_bin     (act_lmcs_bins[7:4]),
    .pivot       (act_pivot),
    .inv_scale   (act_inv_scale),
    .luma_out    (luma_mapped)
  );

  // Chroma scaling and reconstruction
  wire        sum_rd_req;
  wire [5:0]  sum_rd_addr;
  wire        sum_rd_valid;
  wire [31:0] sum_rd_data;
  wire        sum_wr_req;
  wire [5:0]  sum_wr_addr;
  wire [31:0] sum_wr_data;
  wire        sum_wr_ack;
  wire [79:0] chroma_rec;

  lff_chroma u_chroma (
    .clk           (clk),
    .rst_q         (rst_q),
    .stall_q       (stall_q),
    .phase         (phase),
    .scan_en       (scan_en),
    .blk_valid     (s0_blk),
    .rec_data      (s0_rec),
    .x             (s0_x),
    .y             (s0_y),
    .u             (s0_u),
    .vpdu          (s0_vpdu),
    .k             (s0_k),
    .i             (s0_i),
    .w             (s0_w),
    .cx            (s0_cx),
    .cy            (s0_cy),
    .row_first     (s0_row_first),
    .row_last      (s0_row_last),
    .vpdu_first    (s0_vpdu_first),
    .pic_first     (s0_pic_first),
    .pic_size      (act_pic_size),
    .cres_enable   (act_ctrl[1]),
    .pivot         (act_pivot),
    .min_bin       (act_lmcs_bins[3:0]),
    .max_bin       (act_lmcs_bins[7:4]),
    .chroma_scale  (act_chroma_scale),
    .sum_rd_req    (sum_rd_req),
    .sum_rd_addr   (sum_rd_addr),
    .sum_rd_valid  (sum_rd_valid),
    .sum_rd_data   (sum_rd_data),
    .sum_wr_req    (sum_wr_req),
    .sum_wr_addr   (sum_wr_addr),
    .sum_wr_data   (sum_wr_data),
    .sum_wr_ack    (sum_wr_ack),
    .chroma_out    (chroma_rec),
    .scale_latency (scale_latency)
  );

  // Assemble the mapped luma block and delay it to the chroma
  wire        gclk_rows01;
  wire        gclk_rows23;
  reg  [79:0] luma_rows01;
  reg  [79:0] luma_rows23;

  clock_gate u_cg_rows01 (.clk(clk), .en(( phase & ~stall_q) | rst_q), .test_en(scan_en), .gclk(gclk_rows01));
  clock_gate u_cg_rows23 (.clk(clk), .en((~phase & ~stall_q) | rst_q), .test_en(scan_en), .gclk(gclk_rows23));

  always @(posedge gclk_rows01)
    luma_rows01 <= luma_mapped;

  always @(posedge gclk_rows23)
    luma_rows23 <= luma_mapped;

  wire [159:0] luma_block;

  lff_delay #(.WIDTH(160), .DEPTH(3)) u_delay_luma (
    .clk     (clk),
    .rst_q   (rst_q),
    .scan_en (scan_en),
    .advance (slot_end),
    .d       ({luma_rows23, luma_rows01}),
    .q       (luma_block)
  );

  // Left-edge field, five slots to the vertical pass
  wire [30:0] left_field;

  lff_delay #(.WIDTH(31), .DEPTH(5)) u_delay_left (
    .clk     (clk),
    .rst_q   (rst_q),
    .scan_en (scan_en),
    .advance (slot_end),
    .d       (s0_left),
    .q       (left_field)
  );

  // Vertical step controls, four slots on
  wire       v_step;
  wire       v_blk;
  wire [4:0] v_yp;
  wire       v_row_first;
  wire       v_row_last;
  wire       v_restore;
  wire       v_save;

  lff_delay #(.WIDTH(11), .DEPTH(4), .CLEAR(1)) u_delay_vertical (
    .clk     (clk),
    .rst_q   (rst_q),
    .scan_en (scan_en),
    .advance (slot_end),
    .d       ({s0_save, s0_restore, s0_row_last, s0_row_first, s0_y[4:0], s0_blk, s0_vstep}),
    .q       ({v_save, v_restore, v_row_last, v_row_first, v_yp, v_blk, v_step})
  );

  // Horizontal step controls, six slots on
  wire        h_step;
  wire        h_readout;
  wire        h_pend;
  wire        h_top_first;
  wire        h_bottom;
  wire        h_ctu_edge;
  wire        h_lb_read;
  wire        h_lb_valid;
  wire        h_lb_write;
  wire [1:0]  h_lb_unit;
  wire [7:0]  h_lb_addr;
  wire [1:0]  h_lb_slot;
  wire        h_flush;
  wire        h_ctx_save;
  wire        h_ctx_spare;
  wire [10:0] h_es_rd_addr;
  wire        h_bank;
  wire [3:0]  h_slot;

  lff_delay #(.WIDTH(40), .DEPTH(6), .CLEAR(1)) u_delay_horizontal (
    .clk     (clk),
    .rst_q   (rst_q),
    .scan_en (scan_en),
    .advance (slot_end),
    .d       ({s0_ctx_spare, s0_ctx_save, s0_flush, s0_i, s0_u[0], s0_es_rd_addr, s0_lb_slot, s0_lb_addr, s0_lb_unit, s0_lb_write, s0_lb_valid,
               s0_lb_read, s0_ctu_edge, s0_bottom, s0_top_first, s0_pend, s0_readout, s0_hstep}),
    .q       ({h_ctx_spare, h_ctx_save, h_flush, h_slot, h_bank, h_es_rd_addr, h_lb_slot, h_lb_addr, h_lb_unit, h_lb_write, h_lb_valid,
               h_lb_read, h_ctu_edge, h_bottom, h_top_first, h_pend, h_readout, h_step})
  );

  // Vertical pass
  wire         vc_rd_en;
  wire [4:0]   vc_rd_addr;
  wire         vc_wr_en;
  wire [4:0]   vc_wr_addr;
  wire [767:0] vc_wr_data;
  wire [767:0] cap_u0;
  wire [767:0] cap_u1;
  wire [767:0] cap_u2_ph0;
  wire [767:0] cap_u2_ph1;
  wire [30:0]  cap_es;
  wire         vout_valid;
  wire [159:0] vout_luma;
  wire [79:0]  vout_chroma;

  lff_vpass u_vpass (
    .clk         (clk),
    .rst_q       (rst_q),
    .scan_en     (scan_en),
    .stall_q     (stall_q),
    .phase       (phase),
    .dbf_offsets (act_dbf_offsets[29:0]),
    .c_step      (v_step),
    .c_blk       (v_blk),
    .c_yp        (v_yp),
    .c_row_first (v_row_first),
    .c_row_last  (v_row_last),
    .c_restore   (v_restore),
    .c_save      (v_save),
    .d_luma      (luma_block),
    .d_chroma    (chroma_rec),
    .d_left      (left_field),
    .vc_rd_en    (vc_rd_en),
    .vc_rd_addr  (vc_rd_addr),
    .vc_wr_en    (vc_wr_en),
    .vc_wr_addr  (vc_wr_addr),
    .vc_wr_data  (vc_wr_data),
    .vc_rd_data  (cap_u2_ph1),
    .v_valid     (vout_valid),
    .v_luma      (vout_luma),
    .v_chroma    (vout_chroma)
  );

  // Horizontal pass
  wire         ctx_rd_en;
  wire         ctx_rd_bank;
  wire [3:0]   ctx_rd_addr;
  wire         ctx_wr_en;
  wire         ctx_wr_bank;
  wire [3:0]   ctx_wr_addr;
  wire [767:0] ctx_wr_data;
  wire         lb_rd_en;
  wire [1:0]   lb_rd_unit;
  wire [7:0]   lb_rd_addr;
  wire         lb_wr_en;
  wire [1:0]   lb_wr_unit;
  wire [7:0]   lb_wr_addr;
  wire [767:0] lb_wr_data;
  wire         es_rd_en;
  wire [10:0]  es_rd_addr;
  wire         push;
  wire [239:0] push_data;
  wire         push_pend;

  lff_hpass u_hpass (
    .clk          (clk),
    .rst_q        (rst_q),
    .scan_en      (scan_en),
    .stall_q      (stall_q),
    .phase        (phase),
    .dbf_offsets  (act_dbf_offsets[29:0]),
    .e_step       (h_step),
    .e_readout    (h_readout),
    .e_pend       (h_pend),
    .e_top_first  (h_top_first),
    .e_bottom     (h_bottom),
    .e_ctu_edge   (h_ctu_edge),
    .e_lb_read    (h_lb_read),
    .e_lb_valid   (h_lb_valid),
    .e_lb_write   (h_lb_write),
    .e_lb_unit    (h_lb_unit),
    .e_lb_addr    (h_lb_addr),
    .e_lb_slot    (h_lb_slot),
    .e_flush      (h_flush),
    .e_ctx_save   (h_ctx_save),
    .e_ctx_spare  (h_ctx_spare),
    .e_es_rd_addr (h_es_rd_addr),
    .e_bank       (h_bank),
    .e_slot       (h_slot),
    .v_valid      (vout_valid),
    .v_luma       (vout_luma),
    .v_chroma     (vout_chroma),
    .ctx_rd_en    (ctx_rd_en),
    .ctx_rd_bank  (ctx_rd_bank),
    .ctx_rd_addr  (ctx_rd_addr),
    .ctx_wr_en    (ctx_wr_en),
    .ctx_wr_bank  (ctx_wr_bank),
    .ctx_wr_addr  (ctx_wr_addr),
    .ctx_wr_data  (ctx_wr_data),
    .lb_rd_en     (lb_rd_en),
    .lb_rd_unit   (lb_rd_unit),
    .lb_rd_addr   (lb_rd_addr),
    .lb_wr_en     (lb_wr_en),
    .lb_wr_unit   (lb_wr_unit),
    .lb_wr_addr   (lb_wr_addr),
    .lb_wr_data   (lb_wr_data),
    .es_rd_en     (es_rd_en),
    .es_rd_addr   (es_rd_addr),
    .cap_u0       (cap_u0),
    .cap_u1       (cap_u1),
    .cap_u2_ph0   (cap_u2_ph0),
    .cap_es       (cap_es),
    .push         (push),
    .push_data    (push_data),
    .push_pend    (push_pend)
  );

  // Memories
  lff_mem u_mem (
    .clk          (clk),
    .rst_q        (rst_q),
    .scan_en      (scan_en),
    .stall_q      (stall_q),
    .phase        (phase),
    .ctx_rd_en    (ctx_rd_en),
    .ctx_rd_bank  (ctx_rd_bank),
    .ctx_rd_addr  (ctx_rd_addr),
    .ctx_wr_en    (ctx_wr_en),
    .ctx_wr_bank  (ctx_wr_bank),
    .ctx_wr_addr  (ctx_wr_addr),
    .ctx_wr_data  (ctx_wr_data),
    .lb_rd_en     (lb_rd_en),
    .lb_rd_unit   (lb_rd_unit),
    .lb_rd_addr   (lb_rd_addr),
    .lb_wr_en     (lb_wr_en),
    .lb_wr_unit   (lb_wr_unit),
    .lb_wr_addr   (lb_wr_addr),
    .lb_wr_data   (lb_wr_data),
    .vc_rd_en     (vc_rd_en),
    .vc_rd_addr   (vc_rd_addr),
    .vc_wr_en     (vc_wr_en),
    .vc_wr_addr   (vc_wr_addr),
    .vc_wr_data   (vc_wr_data),
    .sum_rd_req   (sum_rd_req),
    .sum_rd_addr  (sum_rd_addr),
    .sum_rd_valid (sum_rd_valid),
    .sum_rd_data  (sum_rd_data),
    .sum_wr_req   (sum_wr_req),
    .sum_wr_addr  (sum_wr_addr),
    .sum_wr_data  (sum_wr_data),
    .sum_wr_ack   (sum_wr_ack),
    .es_wr_en     (es_wr_en),
    .es_wr_addr   (es_wr_addr),
    .es_wr_data   (es_wr_data),
    .es_rd_en     (es_rd_en),
    .es_rd_addr   (es_rd_addr),
    .cap_u0       (cap_u0),
    .cap_u1       (cap_u1),
    .cap_u2_ph0   (cap_u2_ph0),
    .cap_u2_ph1   (cap_u2_ph1),
    .cap_es       (cap_es)
  );

  // Output buffer
  lff_output u_output (
    .clk          (clk),
    .rst_q        (rst_q),
    .scan_en      (scan_en),
    .stall_q      (stall_q),
    .push         (push),
    .push_data    (push_data),
    .push_pend    (push_pend),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_data     (out_data),
    .picture_sent (picture_sent)
  );

endmodule
