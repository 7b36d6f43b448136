module mau_gateway
  import mau_pkg::*;
(
  input  logic [HEADER_WIDTH-1:0]    header,
  input  logic                       enable,
  input  logic [2:0]                 operation,
  input  logic [4:0]                 select,
  input  logic [CONTAINER_WIDTH-1:0] constant,
  input  logic [CONTAINER_WIDTH-1:0] mask,
  output logic                       predicate
);

  logic [32*CONTAINER_WIDTH-1:0] sources;
  logic [CONTAINER_WIDTH-1:0]    field;
  logic [CONTAINER_WIDTH-1:0]    masked_field;
  logic [CONTAINER_WIDTH-1:0]    masked_constant;
  logic                          equal;
  logic                          less;
  logic                          greater;
  logic                          compare;

  // field select, 24 to 31 read 0
  assign sources = {{((32 - CONTAINERS) * CONTAINER_WIDTH){1'b0}}, header};
  assign field = sources[select*CONTAINER_WIDTH +: CONTAINER_WIDTH];

  // masked compare
  assign masked_field = field & mask;
  assign masked_constant = constant & mask;
  assign equal = masked_field == masked_constant;
  assign less = masked_field < masked_constant;
  assign greater = masked_field > masked_constant;

  always_comb begin
    case (operation)
      CMP_EQ:    compare = equal;
      CMP_NE:    compare = !equal;
      CMP_LT:    compare = less;
      CMP_GE:    compare = !less;
      CMP_GT:    compare = greater;
      CMP_LE:    compare = !greater;
      CMP_TRUE:  compare = 1'b1;
      CMP_FALSE: compare = 1'b0;
    endcase
  end

  assign predicate = enable & compare;

endmodule
