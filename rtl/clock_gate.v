// Clock gate wrapper

module clock_gate (
  input  clk,
  input  en,
  input  test_en,
  output gclk
);

  ICGx1_ASAP7_75t_R u_icg (
    .ENA  (en),
    .SE   (test_en),
    .CLK  (clk),
    .GCLK (gclk)
  );

endmodule
