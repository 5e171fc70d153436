--- a/rtl/lff_axi_regs.v
+++ b/rtl/lff_axi_regs.v
@@ -193,7 +193,18 @@
     end
   endgenerate
 
-  assign sh_ctrl        = field_value[0];
+  // CTRL.dbf_disable, a register without a clock gate of its own
+  // It is loaded on the enable of the CTRL clock gate, so it follows the other CTRL bits exactly.
+  wire ctrl_load = (store && target == 6'd0) || axi_rst_q;
+  reg  sh_dbf_disable;
+
+  always @(posedge axi_clk)
+    if (ctrl_load)
+      sh_dbf_disable <= !axi_rst_q && w_data[2];
+
+  wire [31:0] ctrl_value = {field_value[0][31:3], sh_dbf_disable, field_value[0][1:0]};
+
+  assign sh_ctrl        = ctrl_value;
   assign sh_pic_size    = field_value[1];
   assign sh_dbf_offsets = field_value[2];
   assign sh_lmcs_bins   = field_value[3];
@@ -217,6 +228,8 @@
       read_value = {31'd0, pending};
     else if (source == SCALE_LATENCY)
       read_value = {24'd0, scale_latency};
+    else if (source == 6'd0)
+      read_value = ctrl_value;
     else if (source <= 6'd56)
       read_value = field_value[source];
     else
--- a/rtl/lff_tables.v
+++ b/rtl/lff_tables.v
@@ -58,7 +58,14 @@
       chroma_scale <= sh_chroma_scale;
     end
 
-  assign act_ctrl         = {30'd0, ctrl};
+  // Active CTRL.dbf_disable, on the enable of the copy's clock gate
+  reg dbf_disable;
+
+  always @(posedge clk)
+    if (copy || rst_q)
+      dbf_disable <= !rst_q && sh_ctrl[2];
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
