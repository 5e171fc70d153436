--- a/rtl/lff_axi_regs.v
+++ b/rtl/lff_axi_regs.v
@@ -159,7 +159,7 @@
   // Shadow registers, fields only
   function integer field_width;
     input integer number;
-    field_width = number == 0 ? 2 : number == 1 ? 26 : number == 2 ? 30 : number == 3 ? 8 : number <= 24 ? 11 : 16;
+    field_width = number == 0 ? 3 : number == 1 ? 26 : number == 2 ? 30 : number == 3 ? 8 : number <= 24 ? 11 : 16;
   endfunction
 
   wire [31:0] field_value [0:56];
--- a/rtl/lff_tables.v
+++ b/rtl/lff_tables.v
@@ -58,7 +58,13 @@
       chroma_scale <= sh_chroma_scale;
     end
 
-  assign act_ctrl         = {30'd0, ctrl};
+  // Active CTRL.dbf_disable, loaded with the other active registers
+  reg dbf_disable;
+
+  always @(posedge gclk_copy)
+    dbf_disable <= rst_q ? 1'b0 : sh_ctrl[2];
+
+  assign act_ctrl         = {29'd0, dbf_disable, ctrl};
   assign act_pic_size     = {3'd0, pic_size[25:13], 3'd0, pic_size[12:0]};
   assign act_dbf_offsets  = {2'd0, dbf_offsets};
   assign act_lmcs_bins    = {24'd0, lmcs_bins};
--- a/rtl/loop_filter_front.v
+++ b/rtl/loop_filter_front.v
@@ -244,6 +244,15 @@
     .es_wr_data     (es_wr_data)
   );
 
+  // Clear the boundary strengths of a picture whose deblocking is disabled
+  // bs is bits 1:0, bs_cb 15:14 and bs_cr 17:16 of both edge fields.
+  wire [30:0] bs_clear = act_ctrl[2] ? 31'h0003_c003 : 31'd0;
+  wire [30:0] s0_left_kept;
+  wire [30:0] es_wr_data_kept;
+
+  assign s0_left_kept    = s0_left & ~bs_clear;
+  assign es_wr_data_kept = es_wr_data & ~bs_clear;
+
   // Inverse mapping, half a block a cycle
   wire [79:0] luma_mapped;
 
@@ -345,7 +354,7 @@
     .rst_q   (rst_q),
     .scan_en (scan_en),
     .advance (slot_end),
-    .d       (s0_left),
+    .d       (s0_left_kept),
     .q       (left_field)
   );
 
@@ -551,7 +560,7 @@
     .sum_wr_ack   (sum_wr_ack),
     .es_wr_en     (es_wr_en),
     .es_wr_addr   (es_wr_addr),
-    .es_wr_data   (es_wr_data),
+    .es_wr_data   (es_wr_data_kept),
     .es_rd_en     (es_rd_en),
     .es_rd_addr   (es_rd_addr),
     .cap_u0       (cap_u0),
