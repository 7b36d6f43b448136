module mau_commit #(
  parameter int TABLES = mau_pkg::TABLES,
  localparam int SLOTS = mau_pkg::SLOTS_PER_TABLE * TABLES,
  localparam int SLOT_INDEX_WIDTH = $clog2(SLOTS)
) (
  input  logic [mau_pkg::CONTAINERS-1:0]                       clk_container,
  input  logic [mau_pkg::HEADER_WIDTH-1:0]                     header,
  input  logic [SLOTS-1:0][mau_pkg::CONTAINER_WIDTH-1:0]       result,
  input  logic [mau_pkg::CONTAINERS-1:0][SLOT_INDEX_WIDTH-1:0] write_slot,
  input  logic [mau_pkg::CONTAINERS-1:0]                       write_enable,
  output logic [mau_pkg::HEADER_WIDTH-1:0]                     hv_out_data
);

  import mau_pkg::*;

  // slot indices past the last slot are never enabled
  localparam int PADDED_SLOTS = 2 ** SLOT_INDEX_WIDTH;

  logic [PADDED_SLOTS-1:0][CONTAINER_WIDTH-1:0] padded_result;

  assign padded_result = (PADDED_SLOTS * CONTAINER_WIDTH)'(result);

  for (genvar c = 0; c < CONTAINERS; c++) begin : g_container
    logic [CONTAINER_WIDTH-1:0] container_next;
    logic [CONTAINER_WIDTH-1:0] container;

    assign container_next = write_enable[c]
                          ? padded_result[write_slot[c]]
                          : header[c*CONTAINER_WIDTH +: CONTAINER_WIDTH];

    always_ff @(posedge clk_container[c]) begin
      container <= container_next;
    end

    assign hv_out_data[c*CONTAINER_WIDTH +: CONTAINER_WIDTH] = container;
  end

endmodule
