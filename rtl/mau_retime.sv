module mau_retime #(
  parameter int WIDTH = mau_pkg::HEADER_WIDTH
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  logic data_clk;
  logic data_enable;

  // a vector dropped by the reset must not reach the data bits
  assign data_enable = in_valid & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  mau_clock_gate u_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= in_data;
  end

endmodule
