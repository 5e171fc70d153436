// Slot delay line

module lff_delay #(
  parameter WIDTH = 1,
  parameter DEPTH = 1,
  parameter CLEAR = 0
) (
  input              clk,
  input              rst_q,
  input              scan_en,
  input              advance,
  input  [WIDTH-1:0] d,
  output [WIDTH-1:0] q
);

  reg  [WIDTH-1:0] stage [0:DEPTH-1];
  wire             gclk;

  clock_gate u_cg (.clk(clk), .en(advance | rst_q), .test_en(scan_en), .gclk(gclk));

  // Shift one stage per advance, cleared in reset when asked
  integer n;

  always @(posedge gclk) begin
    stage[0] <= (CLEAR != 0 && rst_q) ? {WIDTH{1'b0}} : d;
    for (n = 1; n < DEPTH; n = n + 1)
      stage[n] <= (CLEAR != 0 && rst_q) ? {WIDTH{1'b0}} : stage[n - 1];
  end

  assign q = stage[DEPTH-1];

endmodule
