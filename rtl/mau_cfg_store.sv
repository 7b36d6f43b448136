module mau_cfg_store #(
  parameter int TABLES = mau_pkg::TABLES
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        cfg_wr,
  input  logic                        cfg_rd,
  input  logic [4:0]                  cfg_addr,
  input  logic [31:0]                 cfg_wdata,
  input  logic [13:0]                 cfg_inject,
  output logic [31:0]                 cfg_rdata,
  output logic [32*(2*TABLES+1)-1:0]  words,
  output logic                        err_single,
  output logic                        err_double
);

  localparam int WORDS = 2 * TABLES + 1;

  logic [7*WORDS-1:0] checks;
  logic [WORDS-1:0]   word_write;
  logic [WORDS-1:0]   writeback;
  logic [31:0]        writeback_data;
  logic [6:0]         writeback_check;
  logic [6:0]         encoded_check;
  logic [38:0]        inject_mask;
  logic [31:0]        write_data;
  logic [6:0]         write_check;
  logic [31:0]        read_value;
  logic               bus_wr;
  logic               bus_rd;
  logic [4:0]         bus_addr;
  logic [31:0]        bus_wdata;
  logic [13:0]        bus_inject;
  logic               bus_clk;

  // bus input registers, so that the encoder starts from a flop and not
  // from the end of the configuration bus across the spine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_wr <= 1'b0;
      bus_rd <= 1'b0;
    end else begin
      bus_wr <= cfg_wr;
      bus_rd <= cfg_rd;
    end
  end

  mau_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (cfg_wr || cfg_rd),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    bus_addr <= cfg_addr;
    bus_wdata <= cfg_wdata;
    bus_inject <= cfg_inject;
  end

  // write port
  always_comb begin
    for (int w = 0; w < WORDS; w++) begin
      word_write[w] = bus_wr && !bus_addr[4] && (bus_addr[3:0] == 4'(w));
    end
  end

  mau_secded_encode u_encode (
    .data  (bus_wdata),
    .check (encoded_check)
  );

  // two enables on one position cancel
  always_comb begin
    for (int position = 0; position < 39; position++) begin
      inject_mask[position] = (bus_inject[6] && (bus_inject[5:0] == 6'(position))) ^ (bus_inject[13] && (bus_inject[12:7] == 6'(position)));
    end
  end

  assign write_data = bus_wdata ^ inject_mask[31:0];
  assign write_check = encoded_check ^ inject_mask[38:32];

  // words, reset and writes through the gate enable
  for (genvar w = 0; w < WORDS; w++) begin : g_word
    logic        word_enable;
    logic        word_clk;
    logic [31:0] next_data;
    logic [6:0]  next_check;
    logic [31:0] data;
    logic [6:0]  check;

    assign word_enable = !rst_n || word_write[w] || writeback[w];

    mau_clock_gate u_gate (
      .clk         (clk),
      .enable      (word_enable),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_comb begin
      if (!rst_n) begin
        next_data = '0;
        next_check = '0;
      end else if (word_write[w]) begin
        next_data = write_data;
        next_check = write_check;
      end else begin
        next_data = writeback_data;
        next_check = writeback_check;
      end
    end

    always_ff @(posedge word_clk) begin
      data <= next_data;
      check <= next_check;
    end

    assign words[32*w +: 32] = data;
    assign checks[7*w +: 7] = check;
  end

  // scrubber
  mau_scrubber #(
    .WORDS (WORDS)
  ) u_scrubber (
    .clk             (clk),
    .rst_n           (rst_n),
    .stored_data     (words),
    .stored_check    (checks),
    .word_write      (word_write),
    .writeback       (writeback),
    .writeback_data  (writeback_data),
    .writeback_check (writeback_check),
    .err_single      (err_single),
    .err_double      (err_double)
  );

  // read port
  always_comb begin
    read_value = '0;
    for (int w = 0; w < WORDS; w++) begin
      if (bus_rd && (bus_addr[3:0] == 4'(w))) begin
        read_value = bus_addr[4] ? {25'd0, checks[7*w +: 7]} : words[32*w +: 32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= read_value;
    end
  end

endmodule
