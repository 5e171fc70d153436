// Active tables of the core

module lff_tables (
  input          clk,
  input          rst_q,
  input          stall_q,
  input          scan_en,
  input  [31:0]  sh_ctrl,
  input  [31:0]  sh_pic_size,
  input  [31:0]  sh_dbf_offsets,
  input  [31:0]  sh_lmcs_bins,
  input  [186:0] sh_pivot,
  input  [255:0] sh_inv_scale,
  input  [255:0] sh_chroma_scale,
  input          commit_req,
  output reg     commit_ack,
  input          load,
  output [31:0]  act_ctrl,
  output [31:0]  act_pic_size,
  output [31:0]  act_dbf_offsets,
  output [31:0]  act_lmcs_bins,
  output [186:0] act_pivot,
  output [255:0] act_inv_scale,
  output [255:0] act_chroma_scale
);

  // Copy a pending commit as the picture's first block enters stage 0
  wire copy = load && !stall_q && commit_req && !commit_ack;

  wire gclk_copy;

  clock_gate u_cg_copy (.clk(clk), .en(copy || rst_q), .test_en(scan_en), .gclk(gclk_copy));

  reg [2:0]   ctrl;
  reg [25:0]  pic_size;
  reg [29:0]  dbf_offsets;
  reg [7:0]   lmcs_bins;
  reg [186:0] pivot;
  reg [255:0] inv_scale;
  reg [255:0] chroma_scale;

  always @(posedge gclk_copy)
    if (rst_q) begin
      ctrl         <= 3'd0;
      pic_size     <= 26'd0;
      dbf_offsets  <= 30'd0;
      lmcs_bins    <= 8'd0;
      pivot        <= 187'd0;
      inv_scale    <= 256'd0;
      chroma_scale <= 256'd0;
    end else begin
      ctrl         <= sh_ctrl[2:0];
      pic_size     <= {sh_pic_size[28:16], sh_pic_size[12:0]};
      dbf_offsets  <= sh_dbf_offsets[29:0];
      lmcs_bins    <= sh_lmcs_bins[7:0];
      pivot        <= sh_pivot;
      inv_scale    <= sh_inv_scale;
      chroma_scale <= sh_chroma_scale;
    end

  assign act_ctrl         = {29'd0, ctrl};
  assign act_pic_size     = {3'd0, pic_size[25:13], 3'd0, pic_size[12:0]};
  assign act_dbf_offsets  = {2'd0, dbf_offsets};
  assign act_lmcs_bins    = {24'd0, lmcs_bins};
  assign act_pivot        = pivot;
  assign act_inv_scale    = inv_scale;
  assign act_chroma_scale = chroma_scale;

  // Acknowledge until the request falls, in stalled cycles too
  always @(posedge clk)
    if (rst_q)
      commit_ack <= 1'b0;
    else if (copy)
      commit_ack <= 1'b1;
    else if (!commit_req)
      commit_ack <= 1'b0;

endmodule
