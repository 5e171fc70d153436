// 2048x39 memory wrapper

module sram_2048x39 (
  input         clk,
  input         ce,
  input         we,
  input  [10:0] addr,
  input  [38:0] wdata,
  output [38:0] rdata
);

  fakeram7_2048x39 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

endmodule
