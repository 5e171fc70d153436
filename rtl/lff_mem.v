// Memory units and edge store

module lff_mem (
  input          clk,
  input          rst_q,
  input          scan_en,
  input          stall_q,
  input          phase,

  // horizontal contexts, unit of the step's bank
  input          ctx_rd_en,
  input          ctx_rd_bank,
  input  [3:0]   ctx_rd_addr,
  input          ctx_wr_en,
  input          ctx_wr_bank,
  input  [3:0]   ctx_wr_addr,
  input  [767:0] ctx_wr_data,

  // line buffer, any unit
  input          lb_rd_en,
  input  [1:0]   lb_rd_unit,
  input  [7:0]   lb_rd_addr,
  input          lb_wr_en,
  input  [1:0]   lb_wr_unit,
  input  [7:0]   lb_wr_addr,
  input  [767:0] lb_wr_data,

  // vertical contexts in U2
  input          vc_rd_en,
  input  [4:0]   vc_rd_addr,
  input          vc_wr_en,
  input  [4:0]   vc_wr_addr,
  input  [767:0] vc_wr_data,

  // above sums in U2
  input          sum_rd_req,
  input  [5:0]   sum_rd_addr,
  output         sum_rd_valid,
  output [31:0]  sum_rd_data,
  input          sum_wr_req,
  input  [5:0]   sum_wr_addr,
  input  [31:0]  sum_wr_data,
  output         sum_wr_ack,

  // edge store
  input          es_wr_en,
  input  [10:0]  es_wr_addr,
  input  [30:0]  es_wr_data,
  input          es_rd_en,
  input  [10:0]  es_rd_addr,

  // capture registers
  output reg [767:0] cap_u0,
  output reg [767:0] cap_u1,
  output reg [767:0] cap_u2_ph0,
  output reg [767:0] cap_u2_ph1,
  output reg [30:0]  cap_es
);

  wire         advance;
  wire         ctx_rd_u0;
  wire         ctx_rd_u1;
  wire         ctx_wr_u0;
  wire         ctx_wr_u1;
  wire         lb_rd_u0;
  wire         lb_rd_u1;
  wire         lb_rd_u2;
  wire         lb_wr_u0;
  wire         lb_wr_u1;
  wire         lb_wr_u2;
  wire         vc_free;
  wire         sum_rd_issue;
  wire         sum_wr_issue;
  wire         rd_u0;
  wire         rd_u1;
  wire         rd_u2;
  wire         wr_u0;
  wire         wr_u1;
  wire         wr_u2;
  wire         ce_u0;
  wire         ce_u1;
  wire         ce_u2;
  wire [7:0]   addr_u0;
  wire [7:0]   addr_u1;
  wire [7:0]   addr_u2;
  wire [767:0] wdata_u0;
  wire [767:0] wdata_u1;
  wire [767:0] wdata_u2;
  wire [767:0] rdata_u0;
  wire [767:0] rdata_u1;
  wire [767:0] rdata_u2;
  wire         es_rd;
  wire         es_wr;
  wire [38:0]  es_rdata;
  reg          rd_u0_q;
  reg          rd_u1_q;
  reg          rd_u2_ph0_q;
  reg          rd_u2_ph1_q;
  reg          rd_es_q;
  reg          sum_rd_busy;
  reg          sum_rd_wait;
  reg          sum_rd_ready;
  wire         gclk_cap_u0;
  wire         gclk_cap_u1;
  wire         gclk_cap_u2_ph0;
  wire         gclk_cap_u2_ph1;
  wire         gclk_cap_es;

  assign advance = ~stall_q;

  // Decode the clients of each unit
  assign ctx_rd_u0 = ctx_rd_en & ~ctx_rd_bank;
  assign ctx_rd_u1 = ctx_rd_en &  ctx_rd_bank;
  assign ctx_wr_u0 = ctx_wr_en & ~ctx_wr_bank;
  assign ctx_wr_u1 = ctx_wr_en &  ctx_wr_bank;
  assign lb_rd_u0  = lb_rd_en & (lb_rd_unit == 2'd0);
  assign lb_rd_u1  = lb_rd_en & (lb_rd_unit == 2'd1);
  assign lb_rd_u2  = lb_rd_en & (lb_rd_unit == 2'd2);
  assign lb_wr_u0  = lb_wr_en & (lb_wr_unit == 2'd0);
  assign lb_wr_u1  = lb_wr_en & (lb_wr_unit == 2'd1);
  assign lb_wr_u2  = lb_wr_en & (lb_wr_unit == 2'd2);

  // Serve the above sums in phase-1 cycles left free by the vertical pass
  assign vc_free      = phase & ~vc_rd_en & ~vc_wr_en;
  assign sum_wr_issue = vc_free & sum_wr_req & advance & ~rst_q;
  assign sum_rd_issue = vc_free & ~sum_wr_req & sum_rd_req & ~sum_rd_busy & advance & ~rst_q;
  assign sum_wr_ack   = sum_wr_issue;

  // Combine requests per unit
  assign rd_u0 = (ctx_rd_u0 | lb_rd_u0) & advance;
  assign rd_u1 = (ctx_rd_u1 | lb_rd_u1) & advance;
  assign rd_u2 = (lb_rd_u2 | vc_rd_en | sum_rd_issue) & advance;
  assign wr_u0 = (ctx_wr_u0 | lb_wr_u0) & advance;
  assign wr_u1 = (ctx_wr_u1 | lb_wr_u1) & advance;
  assign wr_u2 = (lb_wr_u2 | vc_wr_en | sum_wr_issue) & advance;
  assign ce_u0 = rd_u0 | wr_u0;
  assign ce_u1 = rd_u1 | wr_u1;
  assign ce_u2 = rd_u2 | wr_u2;

  assign addr_u0 = ({8{ctx_rd_u0}} & {4'd0, ctx_rd_addr})
                 | ({8{ctx_wr_u0}} & {4'd0, ctx_wr_addr})
                 | ({8{lb_rd_u0}}  & lb_rd_addr)
                 | ({8{lb_wr_u0}}  & lb_wr_addr);
  assign addr_u1 = ({8{ctx_rd_u1}} & {4'd0, ctx_rd_addr})
                 | ({8{ctx_wr_u1}} & {4'd0, ctx_wr_addr})
                 | ({8{lb_rd_u1}}  & lb_rd_addr)
                 | ({8{lb_wr_u1}}  & lb_wr_addr);
  assign addr_u2 = ({8{lb_rd_u2}}     & lb_rd_addr)
                 | ({8{lb_wr_u2}}     & lb_wr_addr)
                 | ({8{vc_rd_en}}     & {3'd0, vc_rd_addr})
                 | ({8{vc_wr_en}}     & {3'd0, vc_wr_addr})
                 | ({8{sum_rd_issue}} & (8'd192 + {2'd0, sum_rd_addr}))
                 | ({8{sum_wr_issue}} & (8'd192 + {2'd0, sum_wr_addr}));

  assign wdata_u0 = ({768{ctx_wr_u0}} & ctx_wr_data) | ({768{lb_wr_u0}} & lb_wr_data);
  assign wdata_u1 = ({768{ctx_wr_u1}} & ctx_wr_data) | ({768{lb_wr_u1}} & lb_wr_data);
  assign wdata_u2 = ({768{lb_wr_u2}} & lb_wr_data)
                  | ({768{vc_wr_en}} & vc_wr_data)
                  | ({768{sum_wr_issue}} & {736'd0, sum_wr_data});

  // Unit 0: luma L0, L1 and chroma C0
  sram_256x256 u_luma0   (.clk(clk), .ce(ce_u0), .we(wr_u0), .addr(addr_u0), .wdata(wdata_u0[255:0]),   .rdata(rdata_u0[255:0]));
  sram_256x256 u_luma1   (.clk(clk), .ce(ce_u0), .we(wr_u0), .addr(addr_u0), .wdata(wdata_u0[511:256]), .rdata(rdata_u0[511:256]));
  sram_256x256 u_chroma0 (.clk(clk), .ce(ce_u0), .we(wr_u0), .addr(addr_u0), .wdata(wdata_u0[767:512]), .rdata(rdata_u0[767:512]));

  // Unit 1: luma L2, L3 and chroma C1
  sram_256x256 u_luma2   (.clk(clk), .ce(ce_u1), .we(wr_u1), .addr(addr_u1), .wdata(wdata_u1[255:0]),   .rdata(rdata_u1[255:0]));
  sram_256x256 u_luma3   (.clk(clk), .ce(ce_u1), .we(wr_u1), .addr(addr_u1), .wdata(wdata_u1[511:256]), .rdata(rdata_u1[511:256]));
  sram_256x256 u_chroma1 (.clk(clk), .ce(ce_u1), .we(wr_u1), .addr(addr_u1), .wdata(wdata_u1[767:512]), .rdata(rdata_u1[767:512]));

  // Unit 2: luma L4, L5 and chroma C2
  sram_256x256 u_luma4   (.clk(clk), .ce(ce_u2), .we(wr_u2), .addr(addr_u2), .wdata(wdata_u2[255:0]),   .rdata(rdata_u2[255:0]));
  sram_256x256 u_luma5   (.clk(clk), .ce(ce_u2), .we(wr_u2), .addr(addr_u2), .wdata(wdata_u2[511:256]), .rdata(rdata_u2[511:256]));
  sram_256x256 u_chroma2 (.clk(clk), .ce(ce_u2), .we(wr_u2), .addr(addr_u2), .wdata(wdata_u2[767:512]), .rdata(rdata_u2[767:512]));

  // Edge store, written in phase 0 and read in phase 1
  assign es_wr = es_wr_en & advance;
  assign es_rd = es_rd_en & advance;

  sram_2048x39 u_edge_store (
    .clk   (clk),
    .ce    (es_wr | es_rd),
    .we    (es_wr),
    .addr  (es_wr ? es_wr_addr : es_rd_addr),
    .wdata ({8'd0, es_wr_data}),
    .rdata (es_rdata)
  );

  // Note the reads of the last cycle, also while stalled
  always @(posedge clk) begin
    rd_u0_q     <= rd_u0 & ~wr_u0;
    rd_u1_q     <= rd_u1 & ~wr_u1;
    rd_u2_ph0_q <= rd_u2 & ~wr_u2 & ~phase;
    rd_u2_ph1_q <= rd_u2 & ~wr_u2 &  phase;
    rd_es_q     <= es_rd & ~es_wr;
  end

  // Capture read data in the cycle after every read
  clock_gate u_cg_cap_u0     (.clk(clk), .en(rd_u0_q),     .test_en(scan_en), .gclk(gclk_cap_u0));
  clock_gate u_cg_cap_u1     (.clk(clk), .en(rd_u1_q),     .test_en(scan_en), .gclk(gclk_cap_u1));
  clock_gate u_cg_cap_u2_ph0 (.clk(clk), .en(rd_u2_ph0_q), .test_en(scan_en), .gclk(gclk_cap_u2_ph0));
  clock_gate u_cg_cap_u2_ph1 (.clk(clk), .en(rd_u2_ph1_q), .test_en(scan_en), .gclk(gclk_cap_u2_ph1));
  clock_gate u_cg_cap_es     (.clk(clk), .en(rd_es_q),     .test_en(scan_en), .gclk(gclk_cap_es));

  always @(posedge gclk_cap_u0)
    cap_u0 <= rdata_u0;

  always @(posedge gclk_cap_u1)
    cap_u1 <= rdata_u1;

  always @(posedge gclk_cap_u2_ph0)
    cap_u2_ph0 <= rdata_u2;

  always @(posedge gclk_cap_u2_ph1)
    cap_u2_ph1 <= rdata_u2;

  always @(posedge gclk_cap_es)
    cap_es <= es_rdata[30:0];

  // Return the sum one cycle after its capture, in a stalled cycle too
  always @(posedge clk) begin
    if (rst_q) begin
      sum_rd_busy  <= 1'b0;
      sum_rd_wait  <= 1'b0;
      sum_rd_ready <= 1'b0;
    end else begin
      sum_rd_wait  <= sum_rd_issue;
      sum_rd_ready <= sum_rd_wait;
      if (sum_rd_issue)
        sum_rd_busy <= 1'b1;
      else if (sum_rd_ready)
        sum_rd_busy <= 1'b0;
    end
  end

  assign sum_rd_valid = sum_rd_ready;
  assign sum_rd_data  = cap_u2_ph1[31:0];

  // Check the slot table
  lff_mem_check u_check (
    .clk        (clk),
    .rst_q      (rst_q),
    .stall_q    (stall_q),
    .phase      (phase),
    .ctx_rd_u0  (ctx_rd_u0),
    .ctx_rd_u1  (ctx_rd_u1),
    .ctx_wr_u0  (ctx_wr_u0),
    .ctx_wr_u1  (ctx_wr_u1),
    .lb_rd_u0   (lb_rd_u0),
    .lb_rd_u1   (lb_rd_u1),
    .lb_rd_u2   (lb_rd_u2),
    .lb_wr_u0   (lb_wr_u0),
    .lb_wr_u1   (lb_wr_u1),
    .lb_wr_u2   (lb_wr_u2),
    .vc_rd      (vc_rd_en),
    .vc_wr      (vc_wr_en),
    .sum_rd     (sum_rd_issue),
    .sum_wr     (sum_wr_issue),
    .es_rd      (es_rd_en),
    .es_wr      (es_wr_en),
    .ce_u0      (ce_u0),
    .ce_u1      (ce_u1),
    .ce_u2      (ce_u2),
    .we_u0      (wr_u0),
    .we_u1      (wr_u1),
    .we_u2      (wr_u2)
  );

endmodule
