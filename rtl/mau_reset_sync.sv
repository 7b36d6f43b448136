module mau_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic rst_n
);

  logic meta;

  // the pin is sampled as data, since no scan flop of the kit has an asynchronous reset
  always_ff @(posedge clk) begin
    meta <= async_rst_n;
    rst_n <= meta;
  end

endmodule
