package mau_tb_pkg;

  localparam int T = mau_pkg::TABLES;
  localparam int W = 2 * T + 1;
  localparam int STAGES = 8;
  localparam int CONTAINERS = 24;
  localparam int FOREVER = 32'h3fff_ffff;

  typedef logic [16*CONTAINERS-1:0] header_t;
  typedef logic [32*W-1:0] tile_words_t;

  typedef struct packed {
    logic [31:0] value;
    int          corrupt_event;
    int          event_id;
    int          choice;
  } candidate_t;

  // the model functions below stay calls in Verilator, which nearly halves the bench's build time

  // sec-ded code

  function automatic int data_position(int index);
    int count;
    count = -1;
    for (int position = 1; position <= 38; position++) begin
      if ((position & (position - 1)) != 0) begin
        count++;
        if (count == index)
          return position;
      end
    end
    return 0;
  endfunction

  function automatic logic [6:0] secded_check(logic [31:0] data);
    /* verilator no_inline_task */
    logic [6:0] check;
    int position;
    check = '0;
    for (int i = 0; i < 32; i++) begin
      if (data[i]) begin
        position = data_position(i);
        for (int j = 0; j < 6; j++)
          if (position[j])
            check[j] = ~check[j];
      end
    end
    check[6] = (^data) ^ (^check[5:0]);
    return check;
  endfunction

  // codeword bits inverted by an INJECT pattern: 31:0 data, 38:32 check
  function automatic logic [38:0] inject_flips(logic [13:0] inject);
    /* verilator no_inline_task */
    logic [38:0] flips;
    flips = '0;
    if (inject[6] && inject[5:0] < 39)
      flips[inject[5:0]] = ~flips[inject[5:0]];
    if (inject[13] && inject[12:7] < 39)
      flips[inject[12:7]] = ~flips[inject[12:7]];
    return flips;
  endfunction

  // stage function

  function automatic logic [15:0] container(header_t h, int index);
    return h[16*index +: 16];
  endfunction

  function automatic logic [15:0] alu(logic [3:0] opcode, logic [15:0] a, logic [15:0] b);
    /* verilator no_inline_task */
    logic [3:0] s;
    logic [16:0] sum;
    s = b[3:0];
    sum = {1'b0, a} + {1'b0, b};
    case (opcode)
      4'd0: return a;
      4'd1: return a + b;
      4'd2: return a - b;
      4'd3: return a & b;
      4'd4: return a | b;
      4'd5: return a ^ b;
      4'd6: return a & ~b;
      4'd7: return sum[16] ? 16'hffff : sum[15:0];
      4'd8: return (b > a) ? 16'h0000 : a - b;
      4'd9: return (a < b) ? a : b;
      4'd10: return (a > b) ? a : b;
      4'd11: return a << s;
      4'd12: return a >> s;
      4'd13: return (s == 0) ? a : ((a << s) | (a >> (16 - s)));
      4'd14: return b;
      default: return ~a;
    endcase
  endfunction

  function automatic bit gateway(logic [31:0] gate, logic [31:0] mask_word, header_t h);
    /* verilator no_inline_task */
    logic [15:0] field;
    logic [15:0] a;
    logic [15:0] b;
    bit result;
    field = (gate[8:4] < 24) ? container(h, int'(gate[8:4])) : 16'h0000;
    a = field & mask_word[15:0];
    b = gate[31:16] & mask_word[15:0];
    case (gate[3:1])
      3'd0: result = (a == b);
      3'd1: result = (a != b);
      3'd2: result = (a < b);
      3'd3: result = (a >= b);
      3'd4: result = (a > b);
      3'd5: result = (a <= b);
      3'd6: result = 1'b1;
      default: result = 1'b0;
    endcase
    return gate[0] && result;
  endfunction

  function automatic logic [15:0] operand(logic [4:0] select, header_t h, logic [48*T-1:0] data, int table_index);
    /* verilator no_inline_task */
    if (select < 24)
      return container(h, int'(select));
    if (select < 27)
      return data[48*table_index + 16*(int'(select) - 24) +: 16];
    return 16'h0000;
  endfunction

  function automatic void stage(input header_t h, input logic [T-1:0] hit, input logic [48*T-1:0] instr,
                                input logic [48*T-1:0] data, input tile_words_t words,
                                output header_t h_out, output logic [T-1:0] applied);
    /* verilator no_inline_task */
    logic [31:0] stage_word;
    logic [31:0] gate;
    logic [31:0] mask_word;
    logic [1:0] code;
    logic [23:0] slot;
    logic [4:0] dest;
    logic [15:0] a;
    logic [15:0] b;
    bit ok;
    int table_index;

    stage_word = words[32*(2*T) +: 32];
    applied = '0;
    for (int t = 0; t < T; t++) begin
      gate = words[32*(2*t) +: 32];
      mask_word = words[32*(2*t+1) +: 32];
      ok = stage_word[0] && hit[t] && gateway(gate, mask_word, h);
      for (int u = 0; u < t; u++) begin
        code = mask_word[16 + 2*u +: 2];
        if (code == 2'd1 && !applied[u])
          ok = 0;
        if (code == 2'd2 && applied[u])
          ok = 0;
      end
      applied[t] = ok;
    end

    // ascending slot order, so the highest committed slot wins
    h_out = h;
    for (int s = 0; s < 2*T; s++) begin
      table_index = s / 2;
      slot = instr[24*s +: 24];
      dest = slot[9:5];
      if (applied[table_index] && slot[0] && dest < 24) begin
        a = operand(slot[14:10], h, data, table_index);
        b = operand(slot[19:15], h, data, table_index);
        h_out[16*dest +: 16] = alu(slot[4:1], a, b);
      end
    end
  endfunction

  // cluster tables

  function automatic logic [63:0] mix64(logic [63:0] x);
    x = x ^ (x >> 30);
    x = x * 64'hbf58_476d_1ce4_e5b9;
    x = x ^ (x >> 27);
    x = x * 64'h94d0_49bb_1331_11eb;
    x = x ^ (x >> 31);
    return x;
  endfunction

  function automatic logic [23:0] make_slot(logic [63:0] bits, int enable_pct, int dest_pct);
    /* verilator no_inline_task */
    logic [23:0] slot;
    slot[0] = (int'(bits[7:0]) % 100) < enable_pct;
    slot[4:1] = bits[11:8];
    if ((int'(bits[19:12]) % 100) < dest_pct)
      slot[9:5] = 5'(int'(bits[24:20]) % 24);
    else
      slot[9:5] = 5'd24 + 5'(bits[22:20]);
    slot[14:10] = bits[29:25];
    slot[19:15] = bits[34:30];
    slot[23:20] = bits[38:35];
    return slot;
  endfunction

  // address map

  function automatic logic [11:0] word_address(int tile, int word);
    return {1'b0, 3'(tile), 4'h0, 4'(word)};
  endfunction

  function automatic logic [11:0] check_address(int tile, int word);
    return {1'b0, 3'(tile), 4'h1, 4'(word)};
  endfunction

  function automatic logic [11:0] top_address(int index);
    return 12'h800 | 12'(index);
  endfunction

  localparam int REG_ID = 8'h00;
  localparam int REG_STATUS = 8'h01;
  localparam int REG_DOUBLE_ERR = 8'h02;
  localparam int REG_INJECT = 8'h03;
  localparam int REG_SINGLE_CNT = 8'h10;

  function automatic bit is_word_address(logic [11:0] address, output int tile, output int word);
    /* verilator no_inline_task */
    tile = int'(address[10:8]);
    word = int'(address[3:0]);
    return !address[11] && address[7:4] == 4'h0 && address[3:0] < W;
  endfunction

  // classes of the scoreboard

  class Variant;
    header_t h;
    logic [T-1:0] commit;
    int corrupt_event;
    int event_ids[$];
    int choices[$];
    int read_cycles[$];
  endclass

  class VectorRecord;
    int cycle;
    logic [T-1:0] hit[STAGES];
    logic [48*T-1:0] instr[STAGES];
    logic [48*T-1:0] data[STAGES];
    bit lost;
    bit failed;
    int present;
    Variant variants[$];
  endclass

  class ConfigEvent;
    int serial;
    int id;
    int start;
    int finish;
    logic [31:0] values[$];
    bit corrupt[$];
    logic [31:0] final_value;
  endclass

  class WordHistory;
    logic [31:0] base_value;
    int base_finish;
    ConfigEvent events[$];
  endclass

  class ResetRecord;
    int possible_low;
    int possible_high;
    int definite_low;
    int definite_high;
  endclass

endpackage
