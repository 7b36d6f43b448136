module ICGx5_ASAP7_75t_L (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latch;

  // transparent while CLK is low
  /* verilator lint_off LATCH */
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;
  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latch;

endmodule
