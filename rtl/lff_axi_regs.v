// AXI4-Lite shadow registers

module lff_axi_regs (
  input              axi_clk,
  input              axi_rst_q,
  input              scan_en,
  input              axi_awvalid,
  output             axi_awready,
  input      [11:0]  axi_awaddr,
  input              axi_wvalid,
  output             axi_wready,
  input      [31:0]  axi_wdata,
  input      [3:0]   axi_wstrb,
  output             axi_bvalid,
  input              axi_bready,
  output reg [1:0]   axi_bresp,
  input              axi_arvalid,
  output             axi_arready,
  input      [11:0]  axi_araddr,
  output             axi_rvalid,
  input              axi_rready,
  output reg [31:0]  axi_rdata,
  output     [1:0]   axi_rresp,
  output     [31:0]  sh_ctrl,
  output     [31:0]  sh_pic_size,
  output     [31:0]  sh_dbf_offsets,
  output     [31:0]  sh_lmcs_bins,
  output     [186:0] sh_pivot,
  output     [255:0] sh_inv_scale,
  output     [255:0] sh_chroma_scale,
  output reg         commit_req,
  input              commit_ack,
  input      [7:0]   scale_latency
);

  // Drop the response valids in the first reset cycle too, before the registers clear
  reg bvalid_q;
  reg rvalid_q;

  assign axi_bvalid = bvalid_q && !axi_rst_q;
  assign axi_rvalid = rvalid_q && !axi_rst_q;


  localparam OKAY   = 2'b00;
  localparam SLVERR = 2'b10;

  // Address and data holding, one write and one read in flight
  reg        aw_held;
  reg [11:0] aw_addr;
  reg        w_held;
  reg [31:0] w_data;
  reg [3:0]  w_strb;
  reg        ar_held;
  reg [11:0] ar_addr;

  assign axi_awready = !axi_rst_q && !aw_held && !bvalid_q;
  assign axi_wready  = !axi_rst_q && !w_held && !bvalid_q;
  assign axi_arready = !axi_rst_q && !ar_held && !rvalid_q;
  assign axi_rresp   = OKAY;

  wire aw_take = axi_awvalid && axi_awready;
  wire w_take  = axi_wvalid && axi_wready;
  wire ar_take = axi_arvalid && axi_arready;

  wire gclk_aw;
  wire gclk_w;
  wire gclk_ar;

  clock_gate u_cg_aw (.clk(axi_clk), .en(aw_take || axi_rst_q), .test_en(scan_en), .gclk(gclk_aw));
  clock_gate u_cg_w (.clk(axi_clk), .en(w_take || axi_rst_q), .test_en(scan_en), .gclk(gclk_w));
  clock_gate u_cg_ar (.clk(axi_clk), .en(ar_take || axi_rst_q), .test_en(scan_en), .gclk(gclk_ar));

  always @(posedge gclk_aw)
    aw_addr <= axi_awaddr;

  always @(posedge gclk_w) begin
    w_data <= axi_wdata;
    w_strb <= axi_wstrb;
  end

  always @(posedge gclk_ar)
    ar_addr <= axi_araddr;

  // Decode a word address
  function automatic [5:0] decode;
    input [11:0] address;
    begin
      decode = 6'd63;
      if (address[1:0] == 2'd0) begin
        if (address[11:5] == 7'd0 && address[4:2] < 3'd6)
          decode = {3'd0, address[4:2]};
        else if (address >= 12'h040 && address <= 12'h080)
          decode = 6'd8 + (address[7:2] - 6'd16);
        else if (address >= 12'h100 && address <= 12'h17c)
          decode = 6'd25 + {1'b0, address[6:2]};
      end
    end
  endfunction

  // Number the registers from CTRL (0) to SCALE_LATENCY (5), then the tables from 8, 25 and 41
  localparam COMMIT        = 6'd4;
  localparam SCALE_LATENCY = 6'd5;

  // Execute a write once address and data are both in
  wire       pending   = commit_req || commit_ack;
  wire       execute   = aw_held && w_held && !bvalid_q;
  wire [5:0] target    = decode(aw_addr);
  wire       writable  = target < 6'd5 || (target >= 6'd8 && target <= 6'd56);
  wire       accepted  = writable && w_strb == 4'hf && !pending;
  wire       store     = execute && accepted && target != COMMIT;
  wire       commit    = execute && accepted && target == COMMIT && w_data[0];

  // Serve a read when no write executes, so a write taken in the same cycle comes first
  wire       read      = ar_held && !rvalid_q && !execute;

  always @(posedge axi_clk)
    if (axi_rst_q) begin
      aw_held    <= 1'b0;
      w_held     <= 1'b0;
      ar_held    <= 1'b0;
      bvalid_q <= 1'b0;
      axi_bresp  <= OKAY;
      rvalid_q <= 1'b0;
      commit_req <= 1'b0;
    end else begin
      if (aw_take)
        aw_held <= 1'b1;
      else if (execute)
        aw_held <= 1'b0;

      if (w_take)
        w_held <= 1'b1;
      else if (execute)
        w_held <= 1'b0;

      if (execute) begin
        bvalid_q <= 1'b1;
        axi_bresp  <= accepted ? OKAY : SLVERR;
      end else if (axi_bready) begin
        bvalid_q <= 1'b0;
      end

      if (ar_take)
        ar_held <= 1'b1;
      else if (read)
        ar_held <= 1'b0;

      if (read)
        rvalid_q <= 1'b1;
      else if (axi_rready)
        rvalid_q <= 1'b0;

      if (commit_ack)
        commit_req <= 1'b0;
      else if (commit)
        commit_req <= 1'b1;
    end

  // Shadow registers, fields only
  function integer field_width;
    input integer number;
    field_width = number == 0 ? 3 : number == 1 ? 26 : number == 2 ? 30 : number == 3 ? 8 : number <= 24 ? 11 : 16;
  endfunction

  wire [31:0] field_value [0:56];

  genvar n;
  generate
    for (n = 0; n < 57; n = n + 1) begin : g_field
      if (n < 4 || n >= 8) begin : g_stored
        localparam WIDTH = field_width(n);

        wire               gclk;
        reg  [WIDTH - 1:0] field;

        clock_gate u_cg (.clk(axi_clk), .en((store && target == n) || axi_rst_q), .test_en(scan_en), .gclk(gclk));

        // PIC_SIZE keeps width 12:0 and height 28:16
        if (n == 1) begin : g_size
          always @(posedge gclk)
            field <= axi_rst_q ? {WIDTH{1'b0}} : {w_data[28:16], w_data[12:0]};

          assign field_value[n] = {3'd0, field[25:13], 3'd0, field[12:0]};
        end else begin : g_plain
          always @(posedge gclk)
            field <= axi_rst_q ? {WIDTH{1'b0}} : w_data[WIDTH - 1:0];

          assign field_value[n] = {{(32 - WIDTH){1'b0}}, field};
        end
      end else begin : g_none
        assign field_value[n] = 32'd0;
      end
    end
  endgenerate

  assign sh_ctrl        = field_value[0];
  assign sh_pic_size    = field_value[1];
  assign sh_dbf_offsets = field_value[2];
  assign sh_lmcs_bins   = field_value[3];

  generate
    for (n = 0; n < 17; n = n + 1) begin : g_pivot
      assign sh_pivot[n * 11 +: 11] = field_value[8 + n][10:0];
    end
    for (n = 0; n < 16; n = n + 1) begin : g_scale
      assign sh_inv_scale[n * 16 +: 16]    = field_value[25 + n][15:0];
      assign sh_chroma_scale[n * 16 +: 16] = field_value[41 + n][15:0];
    end
  endgenerate

  wire [5:0] source = decode(ar_addr);

  reg [31:0] read_value;

  always @(*)
    if (source == COMMIT)
      read_value = {31'd0, pending};
    else if (source == SCALE_LATENCY)
      read_value = {24'd0, scale_latency};
    else if (source <= 6'd56)
      read_value = field_value[source];
    else
      read_value = 32'd0;

  wire gclk_read;

  clock_gate u_cg_read (.clk(axi_clk), .en(read || axi_rst_q), .test_en(scan_en), .gclk(gclk_read));

  always @(posedge gclk_read)
    axi_rdata <= read_value;

endmodule
