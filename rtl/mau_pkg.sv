package mau_pkg;

  // tile size
  parameter int TABLES = 3;
  parameter int SLOTS_PER_TABLE = 2;

  // header vector
  parameter int CONTAINERS = 24;
  parameter int CONTAINER_WIDTH = 16;
  parameter int HEADER_WIDTH = CONTAINERS * CONTAINER_WIDTH;

  // match interface
  parameter int SLOT_INSTR_WIDTH = 24;
  parameter int SLOT_INSTR_USED = 20;
  parameter int TABLE_INSTR_WIDTH = SLOTS_PER_TABLE * SLOT_INSTR_WIDTH;
  parameter int ACTION_WORDS = 3;
  parameter int TABLE_DATA_WIDTH = ACTION_WORDS * CONTAINER_WIDTH;

  // configuration codeword
  parameter int DATA_BITS = 32;
  parameter int CHECK_BITS = 7;

  // slot opcodes
  parameter logic [3:0] OP_MOVA = 4'd0;
  parameter logic [3:0] OP_ADD = 4'd1;
  parameter logic [3:0] OP_SUB = 4'd2;
  parameter logic [3:0] OP_AND = 4'd3;
  parameter logic [3:0] OP_OR = 4'd4;
  parameter logic [3:0] OP_XOR = 4'd5;
  parameter logic [3:0] OP_ANDN = 4'd6;
  parameter logic [3:0] OP_ADDS = 4'd7;
  parameter logic [3:0] OP_SUBS = 4'd8;
  parameter logic [3:0] OP_MIN = 4'd9;
  parameter logic [3:0] OP_MAX = 4'd10;
  parameter logic [3:0] OP_SHL = 4'd11;
  parameter logic [3:0] OP_SHR = 4'd12;
  parameter logic [3:0] OP_ROTL = 4'd13;
  parameter logic [3:0] OP_MOVB = 4'd14;
  parameter logic [3:0] OP_NOT = 4'd15;

  // gateway compare operations
  parameter logic [2:0] CMP_EQ = 3'd0;
  parameter logic [2:0] CMP_NE = 3'd1;
  parameter logic [2:0] CMP_LT = 3'd2;
  parameter logic [2:0] CMP_GE = 3'd3;
  parameter logic [2:0] CMP_GT = 3'd4;
  parameter logic [2:0] CMP_LE = 3'd5;
  parameter logic [2:0] CMP_TRUE = 3'd6;
  parameter logic [2:0] CMP_FALSE = 3'd7;

  // dependency codes
  parameter logic [1:0] DEP_APPLIED = 2'd1;
  parameter logic [1:0] DEP_NOT_APPLIED = 2'd2;

  // configuration word indices
  function automatic int gateway_word(int table_index);
    return 2 * table_index;
  endfunction

  function automatic int mask_word(int table_index);
    return 2 * table_index + 1;
  endfunction

  function automatic int stage_word(int tables);
    return 2 * tables;
  endfunction

  function automatic int config_words(int tables);
    return 2 * tables + 1;
  endfunction

  // dependency pairs (t, u) with u < t, packed by t then u
  function automatic int dependency_pairs(int tables);
    return tables * (tables - 1) / 2;
  endfunction

  function automatic int dependency_index(int table_index, int prior);
    return table_index * (table_index - 1) / 2 + prior;
  endfunction

endpackage
