// Reset registers

module lff_reset (
  input      clk,
  input      rst_n,
  input      axi_clk,
  input      axi_rst_n,
  output reg rst_q,
  output reg axi_rst_q
);

  // Register each reset in its own domain
  always @(posedge clk)
    rst_q <= ~rst_n;

  always @(posedge axi_clk)
    axi_rst_q <= ~axi_rst_n;

endmodule
