module mau_secded_decode (
  input  logic [31:0] data,
  input  logic [6:0]  check,
  output logic [31:0] corrected_data,
  output logic [6:0]  corrected_check,
  output logic        single_error,
  output logic        double_error
);

  logic [6:0] expected_check;
  logic [5:0] syndrome;
  logic       parity;

  // syndrome
  mau_secded_encode u_encode (
    .data  (data),
    .check (expected_check)
  );

  assign syndrome = expected_check[5:0] ^ check[5:0];
  // overall parity reuses the recomputed c[6]
  assign parity = expected_check[6] ^ check[6] ^ (^syndrome);

  // verdict
  assign single_error = parity && (syndrome <= 6'd38);
  assign double_error = (parity && (syndrome > 6'd38)) || (!parity && (syndrome != 6'd0));

  // locator and corrector, syndrome 0 with odd parity points at c[6]
  always_comb begin
    int index;
    corrected_check[6] = check[6] ^ (single_error && (syndrome == 6'd0));
    for (int j = 0; j < 6; j++) begin
      corrected_check[j] = check[j] ^ (single_error && (syndrome == 6'(1 << j)));
    end
    index = 0;
    corrected_data = data;
    for (int position = 1; position < 39; position++) begin
      if ((position & (position - 1)) != 0) begin
        corrected_data[index] = data[index] ^ (single_error && (syndrome == 6'(position)));
        index = index + 1;
      end
    end
  end

endmodule
