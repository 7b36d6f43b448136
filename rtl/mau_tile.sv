module mau_tile #(
  parameter int TABLES = mau_pkg::TABLES
) (
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic                             hv_in_valid,
  input  logic [mau_pkg::HEADER_WIDTH-1:0] hv_in_data,
  output logic                             hv_out_valid,
  output logic [mau_pkg::HEADER_WIDTH-1:0] hv_out_data,

  input  logic [TABLES-1:0]                mi_hit,
  // bits 23:20 of each slot instruction are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [48*TABLES-1:0]             mi_instr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [48*TABLES-1:0]             mi_data,
  output logic                             mo_valid,
  output logic [TABLES-1:0]                mo_commit,

  input  logic                             cfg_wr,
  input  logic                             cfg_rd,
  input  logic [4:0]                       cfg_addr,
  input  logic [31:0]                      cfg_wdata,
  input  logic [13:0]                      cfg_inject,
  output logic [31:0]                      cfg_rdata,
  output logic                             err_single,
  output logic                             err_double,

  // scan chains are stitched by the flow
  input  logic                             scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                             test_mode,
  input  logic [7:0]                       scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]                       scan_out
);

  import mau_pkg::*;

  localparam int SLOTS = SLOTS_PER_TABLE * TABLES;
  localparam int SLOT_INDEX_WIDTH = $clog2(SLOTS);
  localparam int PAIRS = dependency_pairs(TABLES);
  localparam int WORDS = config_words(TABLES);
  localparam int HEADER_GROUPS = 4;
  localparam int GROUP_CONTAINERS = CONTAINERS / HEADER_GROUPS;
  localparam int GROUP_WIDTH = GROUP_CONTAINERS * CONTAINER_WIDTH;

  assign scan_out = '0;

  // configuration words
  // the unused fields of every word are stored and checked but have no effect
  /* verilator lint_off UNUSEDSIGNAL */
  logic [32*WORDS-1:0] words;
  /* verilator lint_on UNUSEDSIGNAL */

  mau_cfg_store #(
    .TABLES (TABLES)
  ) u_cfg_store (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .cfg_wr     (cfg_wr),
    .cfg_rd     (cfg_rd),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_inject (cfg_inject),
    .cfg_rdata  (cfg_rdata),
    .words      (words),
    .err_single (err_single),
    .err_double (err_double)
  );

  // valid bits
  logic valid_t0;
  logic valid_t1;
  logic valid_t2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_t0 <= 1'b0;
      valid_t1 <= 1'b0;
      valid_t2 <= 1'b0;
      hv_out_valid <= 1'b0;
    end else begin
      valid_t0 <= hv_in_valid;
      valid_t1 <= valid_t0;
      valid_t2 <= valid_t1;
      hv_out_valid <= valid_t2;
    end
  end

  // header banks
  logic [3:0]                    header_enable;
  logic [3:0][HEADER_GROUPS-1:0] clk_header;
  logic [HEADER_WIDTH-1:0]       header_t0;
  logic [HEADER_WIDTH-1:0]       header_t2;
  logic [CONTAINERS-1:0]         clk_container_t3;

  // the output bank stays shut in reset, so that a vector dropped by the
  // reset never reaches hv_out_data while hv_out_valid is low
  assign header_enable = {valid_t2 & rst_n, valid_t1, valid_t0, hv_in_valid};

  for (genvar b = 0; b < 4; b++) begin : g_header_bank
    for (genvar g = 0; g < HEADER_GROUPS; g++) begin : g_group
      mau_clock_gate u_gate (
        .clk         (clk),
        .enable      (header_enable[b]),
        .test_enable (scan_en),
        .gated_clk   (clk_header[b][g])
      );
    end
  end

  for (genvar g = 0; g < HEADER_GROUPS; g++) begin : g_header_group
    logic [GROUP_WIDTH-1:0] group_t0;
    logic [GROUP_WIDTH-1:0] group_t1;
    logic [GROUP_WIDTH-1:0] group_t2;

    always_ff @(posedge clk_header[0][g]) begin
      group_t0 <= hv_in_data[g*GROUP_WIDTH +: GROUP_WIDTH];
    end

    always_ff @(posedge clk_header[1][g]) begin
      group_t1 <= group_t0;
    end

    always_ff @(posedge clk_header[2][g]) begin
      group_t2 <= group_t1;
    end

    assign header_t0[g*GROUP_WIDTH +: GROUP_WIDTH] = group_t0;
    assign header_t2[g*GROUP_WIDTH +: GROUP_WIDTH] = group_t2;
  end

  for (genvar c = 0; c < CONTAINERS; c++) begin : g_container_clock
    assign clk_container_t3[c] = clk_header[3][c/GROUP_CONTAINERS];
  end

  // table control gate
  logic clk_table_t1;

  mau_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (valid_t0),
    .test_enable (scan_en),
    .gated_clk   (clk_table_t1)
  );

  logic                                  stage_enable_t1;
  logic [TABLES-1:0]                     hit_t0;
  logic [TABLES-1:0]                     hit_t1;
  logic [TABLES-1:0]                     predicate;
  logic [TABLES-1:0]                     predicate_t1;
  logic [PAIRS-1:0]                      require_applied;
  logic [PAIRS-1:0]                      require_applied_t1;
  logic [PAIRS-1:0]                      require_skipped;
  logic [PAIRS-1:0]                      require_skipped_t1;
  logic [SLOTS-1:0][CONTAINERS-1:0]      write_t1;
  logic [SLOTS-1:0][CONTAINER_WIDTH-1:0] result_t2;

  for (genvar t = 0; t < TABLES; t++) begin : g_table
    localparam int GATEWAY_BASE = 32 * gateway_word(t);
    localparam int MASK_BASE = 32 * mask_word(t);

    logic                                            clk_match;
    logic                                            hit;
    logic [SLOTS_PER_TABLE-1:0][SLOT_INSTR_USED-1:0] instruction_t0;
    logic [TABLE_DATA_WIDTH-1:0]                     data_t0;

    // match input bank
    mau_clock_gate u_match_gate (
      .clk         (clk),
      .enable      (hv_in_valid),
      .test_enable (scan_en),
      .gated_clk   (clk_match)
    );

    always_ff @(posedge clk_match) begin
      hit <= mi_hit[t];
      data_t0 <= mi_data[t*TABLE_DATA_WIDTH +: TABLE_DATA_WIDTH];
    end

    assign hit_t0[t] = hit;

    for (genvar k = 0; k < SLOTS_PER_TABLE; k++) begin : g_instruction
      always_ff @(posedge clk_match) begin
        instruction_t0[k] <= mi_instr[t*TABLE_INSTR_WIDTH + k*SLOT_INSTR_WIDTH +: SLOT_INSTR_USED];
      end
    end

    // gateway
    mau_gateway u_gateway (
      .header    (header_t0),
      .enable    (words[GATEWAY_BASE]),
      .operation (words[GATEWAY_BASE+1 +: 3]),
      .select    (words[GATEWAY_BASE+4 +: 5]),
      .constant  (words[GATEWAY_BASE+16 +: 16]),
      .mask      (words[MASK_BASE +: 16]),
      .predicate (predicate[t])
    );

    // dependency row
    for (genvar u = 0; u < t; u++) begin : g_prior
      localparam int PAIR = dependency_index(t, u);
      logic [1:0] code;

      assign code = words[MASK_BASE+16+2*u +: 2];
      assign require_applied[PAIR] = code == DEP_APPLIED;
      assign require_skipped[PAIR] = code == DEP_NOT_APPLIED;
    end

    // action slots
    for (genvar k = 0; k < SLOTS_PER_TABLE; k++) begin : g_slot
      localparam int SLOT = SLOTS_PER_TABLE * t + k;

      logic clk_operand;
      logic clk_result;

      mau_clock_gate u_operand_gate (
        .clk         (clk),
        .enable      (valid_t0),
        .test_enable (scan_en),
        .gated_clk   (clk_operand)
      );

      mau_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (valid_t1),
        .test_enable (scan_en),
        .gated_clk   (clk_result)
      );

      mau_alu_slot u_slot (
        .clk_operand (clk_operand),
        .clk_result  (clk_result),
        .header      (header_t0),
        .action_data (data_t0),
        .instruction (instruction_t0[k]),
        .write       (write_t1[SLOT]),
        .result      (result_t2[SLOT])
      );
    end
  end

  // table control bank
  always_ff @(posedge clk_table_t1) begin
    stage_enable_t1 <= words[32*stage_word(TABLES)];
    hit_t1 <= hit_t0;
    predicate_t1 <= predicate;
    require_applied_t1 <= require_applied;
    require_skipped_t1 <= require_skipped;
  end

  // squash resolution
  logic                                        clk_select_t2;
  logic [CONTAINERS-1:0][SLOT_INDEX_WIDTH-1:0] write_slot_t2;
  logic [CONTAINERS-1:0]                       write_enable_t2;

  mau_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (valid_t1),
    .test_enable (scan_en),
    .gated_clk   (clk_select_t2)
  );

  mau_resolve #(
    .TABLES (TABLES)
  ) u_resolve (
    .clk             (clk),
    .rst_n           (rst_n),
    .clk_select      (clk_select_t2),
    .valid           (valid_t1),
    .stage_enable    (stage_enable_t1),
    .hit             (hit_t1),
    .predicate       (predicate_t1),
    .require_applied (require_applied_t1),
    .require_skipped (require_skipped_t1),
    .write           (write_t1),
    .mo_valid        (mo_valid),
    .mo_commit       (mo_commit),
    .write_slot      (write_slot_t2),
    .write_enable    (write_enable_t2)
  );

  // container writes
  mau_commit #(
    .TABLES (TABLES)
  ) u_commit (
    .clk_container (clk_container_t3),
    .header        (header_t2),
    .result        (result_t2),
    .write_slot    (write_slot_t2),
    .write_enable  (write_enable_t2),
    .hv_out_data   (hv_out_data)
  );

endmodule
