module mau_err_collect #(
  parameter int TABLES = mau_pkg::TABLES,
  parameter int STAGES = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              reg_wr,
  input  logic              reg_rd,
  input  logic [7:0]        reg_index,
  input  logic [13:0]       reg_wdata,
  output logic [31:0]       reg_rdata,
  input  logic              inject_clear,
  output logic [13:0]       inject,
  input  logic [STAGES-1:0] err_single,
  input  logic [STAGES-1:0] err_double,
  output logic              error_raw
);

  localparam logic [7:0] ID_INDEX = 8'h00;
  localparam logic [7:0] DOUBLE_ERR_INDEX = 8'h02;
  localparam logic [7:0] INJECT_INDEX = 8'h03;
  localparam logic [7:0] SINGLE_CNT_INDEX = 8'h10;
  localparam logic [31:0] ID_VALUE = {16'h4D41, 8'(STAGES), 8'(TABLES)};

  logic [15:0]       single_count [STAGES];
  logic [STAGES-1:0] double_err;
  logic [STAGES-1:0] double_next;
  logic [31:0]       read_value;

  // single-error counters, a write wins over an increment
  always_ff @(posedge clk) begin
    for (int k = 0; k < STAGES; k++) begin
      if (!rst_n) begin
        single_count[k] <= '0;
      end else if (reg_wr && (reg_index == SINGLE_CNT_INDEX + 8'(k))) begin
        single_count[k] <= '0;
      end else if (err_single[k] && (single_count[k] != 16'hFFFF)) begin
        single_count[k] <= single_count[k] + 16'd1;
      end
    end
  end

  // double-error flags, a new error wins over a clear
  always_comb begin
    double_next = double_err;
    if (reg_wr && (reg_index == DOUBLE_ERR_INDEX)) begin
      double_next = double_next & ~reg_wdata[STAGES-1:0];
    end
    double_next = double_next | err_double;
  end

  // the raw error bit has its own flop, so the crossing to cfg_clk starts glitch-free
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      double_err <= '0;
      error_raw <= 1'b0;
    end else begin
      double_err <= double_next;
      error_raw <= |double_next;
    end
  end

  // diagnostic pattern
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject <= '0;
    end else if (reg_wr && (reg_index == INJECT_INDEX)) begin
      inject <= reg_wdata[13:0];
    end else if (inject_clear) begin
      inject <= '0;
    end
  end

  // read port
  always_comb begin
    read_value = '0;
    if (reg_rd && (reg_index == ID_INDEX)) begin
      read_value = ID_VALUE;
    end
    if (reg_rd && (reg_index == DOUBLE_ERR_INDEX)) begin
      read_value = 32'(double_err);
    end
    if (reg_rd && (reg_index == INJECT_INDEX)) begin
      read_value = 32'(inject);
    end
    for (int k = 0; k < STAGES; k++) begin
      if (reg_rd && (reg_index == SINGLE_CNT_INDEX + 8'(k))) begin
        read_value = 32'(single_count[k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= read_value;
    end
  end

endmodule
