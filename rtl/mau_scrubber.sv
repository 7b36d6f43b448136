module mau_scrubber #(
  parameter int WORDS = 9
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [32*WORDS-1:0]   stored_data,
  input  logic [7*WORDS-1:0]    stored_check,
  input  logic [WORDS-1:0]      word_write,
  output logic [WORDS-1:0]      writeback,
  output logic [31:0]           writeback_data,
  output logic [6:0]            writeback_check,
  output logic                  err_single,
  output logic                  err_double
);

  localparam int INDEX_BITS = $clog2(WORDS);

  logic [INDEX_BITS-1:0] pointer;
  logic                  read_valid;
  logic [INDEX_BITS-1:0] read_index;
  logic [31:0]           read_data;
  logic [6:0]            read_check;
  logic                  decode_valid;
  logic [INDEX_BITS-1:0] decode_index;
  logic                  decode_single;
  logic                  decode_double;
  logic [31:0]           corrected_data;
  logic [6:0]            corrected_check;
  logic                  single_error;
  logic                  double_error;
  logic                  decode_kept;

  // read, edge n
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
      read_valid <= 1'b0;
    end else begin
      pointer <= (pointer == INDEX_BITS'(WORDS - 1)) ? '0 : pointer + 1'b1;
      read_valid <= !word_write[pointer];
    end
  end

  always_ff @(posedge clk) begin
    read_index <= pointer;
    read_data <= stored_data[32*pointer +: 32];
    read_check <= stored_check[7*pointer +: 7];
  end

  // decode, edge n + 1
  mau_secded_decode u_decode (
    .data            (read_data),
    .check           (read_check),
    .corrected_data  (corrected_data),
    .corrected_check (corrected_check),
    .single_error    (single_error),
    .double_error    (double_error)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
    end else begin
      decode_valid <= read_valid && !word_write[read_index];
    end
  end

  always_ff @(posedge clk) begin
    decode_index <= read_index;
    decode_single <= single_error;
    decode_double <= double_error;
    writeback_data <= corrected_data;
    writeback_check <= corrected_check;
  end

  // write-back and report, edge n + 2
  assign decode_kept = decode_valid && !word_write[decode_index];

  always_comb begin
    writeback = '0;
    writeback[decode_index] = decode_kept && decode_single;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_single <= 1'b0;
      err_double <= 1'b0;
    end else begin
      err_single <= decode_kept && decode_single;
      err_double <= decode_kept && decode_double;
    end
  end

endmodule
