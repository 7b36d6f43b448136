module mau_alu_slot
  import mau_pkg::*;
(
  input  logic                        clk_operand,
  input  logic                        clk_result,
  input  logic [HEADER_WIDTH-1:0]     header,
  input  logic [TABLE_DATA_WIDTH-1:0] action_data,
  input  logic [SLOT_INSTR_USED-1:0]  instruction,
  output logic [CONTAINERS-1:0]       write,
  output logic [CONTAINER_WIDTH-1:0]  result
);

  localparam int ZERO_WIDTH = (32 - CONTAINERS - ACTION_WORDS) * CONTAINER_WIDTH;

  logic                          slot_enable;
  logic [3:0]                    opcode_next;
  logic [4:0]                    destination;
  logic [4:0]                    select_a;
  logic [4:0]                    select_b;
  logic [32*CONTAINER_WIDTH-1:0] sources;
  logic [CONTAINERS-1:0]         write_next;

  logic [CONTAINER_WIDTH-1:0]    operand_a;
  logic [CONTAINER_WIDTH-1:0]    operand_b;
  logic [3:0]                    opcode;

  logic [CONTAINER_WIDTH-1:0]    sum;
  logic                          carry;
  logic [CONTAINER_WIDTH-1:0]    difference;
  logic                          borrow;
  logic [3:0]                    shift;
  logic [4:0]                    shift_back;
  logic [CONTAINER_WIDTH-1:0]    result_next;

  // instruction fields
  assign slot_enable = instruction[0];
  assign opcode_next = instruction[4:1];
  assign destination = instruction[9:5];
  assign select_a = instruction[14:10];
  assign select_b = instruction[19:15];

  // operand sources, 27 to 31 read 0
  assign sources = {{ZERO_WIDTH{1'b0}}, action_data, header};

  // destination decode
  always_comb begin
    for (int c = 0; c < CONTAINERS; c++) begin
      write_next[c] = slot_enable & (destination == 5'(c));
    end
  end

  // operand bank
  always_ff @(posedge clk_operand) begin
    operand_a <= sources[select_a*CONTAINER_WIDTH +: CONTAINER_WIDTH];
    operand_b <= sources[select_b*CONTAINER_WIDTH +: CONTAINER_WIDTH];
    opcode <= opcode_next;
    write <= write_next;
  end

  // operation
  assign {carry, sum} = {1'b0, operand_a} + {1'b0, operand_b};
  assign {borrow, difference} = {1'b0, operand_a} - {1'b0, operand_b};
  assign shift = operand_b[3:0];
  assign shift_back = 5'(CONTAINER_WIDTH) - 5'(shift);

  always_comb begin
    case (opcode)
      OP_MOVA: result_next = operand_a;
      OP_ADD:  result_next = sum;
      OP_SUB:  result_next = difference;
      OP_AND:  result_next = operand_a & operand_b;
      OP_OR:   result_next = operand_a | operand_b;
      OP_XOR:  result_next = operand_a ^ operand_b;
      OP_ANDN: result_next = operand_a & ~operand_b;
      OP_ADDS: result_next = carry ? '1 : sum;
      OP_SUBS: result_next = borrow ? '0 : difference;
      OP_MIN:  result_next = borrow ? operand_a : operand_b;
      OP_MAX:  result_next = borrow ? operand_b : operand_a;
      OP_SHL:  result_next = operand_a << shift;
      OP_SHR:  result_next = operand_a >> shift;
      OP_ROTL: result_next = (operand_a << shift) | (operand_a >> shift_back);
      OP_MOVB: result_next = operand_b;
      OP_NOT:  result_next = ~operand_a;
    endcase
  end

  // result bank
  always_ff @(posedge clk_result) begin
    result <= result_next;
  end

endmodule
