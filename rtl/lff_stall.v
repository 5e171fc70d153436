// Registered stall and slot phase

module lff_stall (
  input      clk,
  input      rst_q,
  input      scan_en,
  input      out_ready,
  output reg stall_q,
  output reg phase
);

  wire gclk_phase;

  // Register the sink ready, held clear in reset
  always @(posedge clk)
    stall_q <= ~out_ready & ~rst_q;

  // Toggle the phase in every advancing cycle
  clock_gate u_cg_phase (.clk(clk), .en(~stall_q | rst_q), .test_en(scan_en), .gclk(gclk_phase));

  always @(posedge gclk_phase)
    phase <= ~phase & ~rst_q;

endmodule
