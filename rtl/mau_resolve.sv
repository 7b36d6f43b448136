module mau_resolve #(
  parameter int TABLES = mau_pkg::TABLES,
  localparam int SLOTS = mau_pkg::SLOTS_PER_TABLE * TABLES,
  localparam int SLOT_INDEX_WIDTH = $clog2(SLOTS),
  localparam int PAIRS = mau_pkg::dependency_pairs(TABLES)
) (
  input  logic                                                 clk,
  input  logic                                                 rst_n,
  input  logic                                                 clk_select,
  input  logic                                                 valid,
  input  logic                                                 stage_enable,
  input  logic [TABLES-1:0]                                    hit,
  input  logic [TABLES-1:0]                                    predicate,
  input  logic [PAIRS-1:0]                                     require_applied,
  input  logic [PAIRS-1:0]                                     require_skipped,
  input  logic [SLOTS-1:0][mau_pkg::CONTAINERS-1:0]            write,
  output logic                                                 mo_valid,
  output logic [TABLES-1:0]                                    mo_commit,
  output logic [mau_pkg::CONTAINERS-1:0][SLOT_INDEX_WIDTH-1:0] write_slot,
  output logic [mau_pkg::CONTAINERS-1:0]                       write_enable
);

  import mau_pkg::*;

  logic [TABLES-1:0]                           candidate;
  logic [TABLES-1:0]                           applied;
  logic [CONTAINERS-1:0][SLOT_INDEX_WIDTH-1:0] write_slot_next;
  logic [CONTAINERS-1:0]                       write_enable_next;

  assign candidate = {TABLES{valid & stage_enable}} & hit & predicate;

  // dependency chain
  for (genvar t = 0; t < TABLES; t++) begin : g_table
    logic [t:0] holds;

    assign holds[0] = candidate[t];

    for (genvar u = 0; u < t; u++) begin : g_prior
      localparam int PAIR = dependency_index(t, u);
      logic blocked;

      assign blocked = applied[u] ? require_skipped[PAIR] : require_applied[PAIR];
      assign holds[u+1] = holds[u] & ~blocked;
    end

    assign applied[t] = holds[t];
  end

  // commit vector
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mo_valid <= 1'b0;
      mo_commit <= '0;
    end else begin
      mo_valid <= valid;
      mo_commit <= applied;
    end
  end

  // highest committed slot per container
  for (genvar c = 0; c < CONTAINERS; c++) begin : g_container
    logic [SLOTS-1:0]            committed;
    logic [SLOT_INDEX_WIDTH-1:0] slot;

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      assign committed[s] = write[s][c] & applied[s/SLOTS_PER_TABLE];
    end

    always_comb begin
      slot = '0;
      for (int s = 0; s < SLOTS; s++) begin
        if (committed[s]) begin
          slot = SLOT_INDEX_WIDTH'(s);
        end
      end
    end

    assign write_slot_next[c] = slot;
    assign write_enable_next[c] = |committed;
  end

  always_ff @(posedge clk_select) begin
    write_slot <= write_slot_next;
    write_enable <= write_enable_next;
  end

endmodule
