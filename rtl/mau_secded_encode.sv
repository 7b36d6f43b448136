module mau_secded_encode (
  input  logic [31:0] data,
  output logic [6:0]  check
);

  // data bits fill the codeword positions that are not powers of two
  always_comb begin
    int index;
    index = 0;
    check = '0;
    for (int position = 1; position < 39; position++) begin
      if ((position & (position - 1)) != 0) begin
        for (int j = 0; j < 6; j++) begin
          if (position[j]) begin
            check[j] = check[j] ^ data[index];
          end
        end
        index = index + 1;
      end
    end
    check[6] = ^{data, check[5:0]};
  end

endmodule
