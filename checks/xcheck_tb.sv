`timescale 1ps/100fs

module mau_xcheck_tb;

  parameter int TABLES = 4;

  localparam int STAGES = 8;
  localparam realtime CLK_HALF = 471.5;
  localparam realtime CFG_HALF = 4000.0;
  localparam realtime RESET_LOW = 32000.0;

  // rst_n reaches the core through two synchronizer flops and the register
  // beside each tile, so the core leaves reset by the fourth clk edge after
  // release. The clk outputs are held to 0 or 1 from then on.
  localparam int CORE_SETTLE_CYCLES = 4;

  // The reset indication stays high for 32 more cycles and reaches the host
  // side through two cfg_clk flops, at most three cfg_clk edges (26 clk
  // cycles) later. The cfg_clk outputs are held to 0 or 1 from then on.
  localparam int HOST_SETTLE_CYCLES = CORE_SETTLE_CYCLES + 32 + 26;

  localparam int IDLE_CYCLES = 200;
  localparam int DRAIN_CYCLES = 60;
  localparam int ACK_TIMEOUT = 40;
  localparam int MAX_MESSAGES = 20;

  localparam int VECTOR_STAGE = 2;
  localparam logic [11:0] GATEWAY_ADDR = {1'b0, 3'(VECTOR_STAGE), 8'h00};
  localparam logic [11:0] STAGE_ADDR = {1'b0, 3'(VECTOR_STAGE), 8'(2 * TABLES)};
  localparam logic [31:0] GATEWAY_TRUE = 32'h0000_000d;

  // ports
  logic                           clk = 1'b0;
  logic                           rst_n = 1'b0;
  logic                           hv_in_valid = 1'b0;
  logic [383:0]                   hv_in_data = 'x;
  logic                           hv_out_valid;
  logic [383:0]                   hv_out_data;
  logic [STAGES-1:0][TABLES-1:0]    mi_hit = 'x;
  logic [STAGES-1:0][48*TABLES-1:0] mi_instr = 'x;
  logic [STAGES-1:0][48*TABLES-1:0] mi_data = 'x;
  wire  [STAGES-1:0]              mo_valid;
  wire  [STAGES-1:0][TABLES-1:0]    mo_commit;
  logic                           cfg_clk = 1'b0;
  logic                           cfg_rst_n = 1'b0;
  logic                           cfg_req = 1'b0;
  logic                           cfg_write = 1'bx;
  logic [11:0]                    cfg_addr = 'x;
  logic [31:0]                    cfg_wdata = 'x;
  logic                           cfg_ack;
  logic [31:0]                    cfg_rdata;
  logic                           cfg_err;
  logic                           scan_en = 1'b0;
  logic                           test_mode = 1'b0;
  logic [71:0]                    scan_in = 'x;
  logic [71:0]                    scan_out;

  mau_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .hv_in_valid  (hv_in_valid),
    .hv_in_data   (hv_in_data),
    .hv_out_valid (hv_out_valid),
    .hv_out_data  (hv_out_data),
    .mi_s0_hit    (mi_hit[0]),
    .mi_s0_instr  (mi_instr[0]),
    .mi_s0_data   (mi_data[0]),
    .mo_s0_valid  (mo_valid[0]),
    .mo_s0_commit (mo_commit[0]),
    .mi_s1_hit    (mi_hit[1]),
    .mi_s1_instr  (mi_instr[1]),
    .mi_s1_data   (mi_data[1]),
    .mo_s1_valid  (mo_valid[1]),
    .mo_s1_commit (mo_commit[1]),
    .mi_s2_hit    (mi_hit[2]),
    .mi_s2_instr  (mi_instr[2]),
    .mi_s2_data   (mi_data[2]),
    .mo_s2_valid  (mo_valid[2]),
    .mo_s2_commit (mo_commit[2]),
    .mi_s3_hit    (mi_hit[3]),
    .mi_s3_instr  (mi_instr[3]),
    .mi_s3_data   (mi_data[3]),
    .mo_s3_valid  (mo_valid[3]),
    .mo_s3_commit (mo_commit[3]),
    .mi_s4_hit    (mi_hit[4]),
    .mi_s4_instr  (mi_instr[4]),
    .mi_s4_data   (mi_data[4]),
    .mo_s4_valid  (mo_valid[4]),
    .mo_s4_commit (mo_commit[4]),
    .mi_s5_hit    (mi_hit[5]),
    .mi_s5_instr  (mi_instr[5]),
    .mi_s5_data   (mi_data[5]),
    .mo_s5_valid  (mo_valid[5]),
    .mo_s5_commit (mo_commit[5]),
    .mi_s6_hit    (mi_hit[6]),
    .mi_s6_instr  (mi_instr[6]),
    .mi_s6_data   (mi_data[6]),
    .mo_s6_valid  (mo_valid[6]),
    .mo_s6_commit (mo_commit[6]),
    .mi_s7_hit    (mi_hit[7]),
    .mi_s7_instr  (mi_instr[7]),
    .mi_s7_data   (mi_data[7]),
    .mo_s7_valid  (mo_valid[7]),
    .mo_s7_commit (mo_commit[7]),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .cfg_err      (cfg_err),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // clocks
  always #(CLK_HALF) clk = ~clk;
  always #(CFG_HALF) cfg_clk = ~cfg_clk;

  // cycle n is the clk period after the nth rising edge since release
  int cycle = 0;
  logic released = 1'b0;

  always @(posedge clk) begin
    if (released) begin
      cycle <= cycle + 1;
    end
  end

  // unknown control outputs
  logic core_checking = 1'b0;
  logic host_checking = 1'b0;
  int   unknown_samples = 0;
  int   errors = 0;
  int   last_unknown_cycle = -1;

  task automatic fault(input string text);
    errors++;
    if (errors <= MAX_MESSAGES) begin
      $display("cycle %0d, %0t: %s", cycle, $realtime, text);
    end
  endtask

  task automatic sample(input string clock_name);
    logic core_unknown;
    logic host_unknown;

    core_unknown = 1'b0;
    if (^hv_out_valid === 1'bx) begin
      core_unknown = 1'b1;
      if (core_checking) fault($sformatf("hv_out_valid = %b at %s", hv_out_valid, clock_name));
    end
    for (int k = 0; k < STAGES; k++) begin
      if (^mo_valid[k] === 1'bx) begin
        core_unknown = 1'b1;
        if (core_checking) fault($sformatf("mo_s%0d_valid = %b at %s", k, mo_valid[k], clock_name));
      end
      if (^mo_commit[k] === 1'bx) begin
        core_unknown = 1'b1;
        if (core_checking) fault($sformatf("mo_s%0d_commit = %b at %s", k, mo_commit[k], clock_name));
      end
    end
    if (^scan_out === 1'bx) begin
      core_unknown = 1'b1;
      if (core_checking) fault($sformatf("scan_out = %h at %s", scan_out, clock_name));
    end

    host_unknown = 1'b0;
    if (^cfg_ack === 1'bx) begin
      host_unknown = 1'b1;
      if (host_checking) fault($sformatf("cfg_ack = %b at %s", cfg_ack, clock_name));
    end
    if (^cfg_err === 1'bx) begin
      host_unknown = 1'b1;
      if (host_checking) fault($sformatf("cfg_err = %b at %s", cfg_err, clock_name));
    end
    if (^cfg_rdata === 1'bx) begin
      host_unknown = 1'b1;
      if (host_checking) fault($sformatf("cfg_rdata = %h at %s", cfg_rdata, clock_name));
    end

    if ((core_unknown || host_unknown) && released) begin
      last_unknown_cycle = cycle;
    end
    if ((core_unknown && core_checking) || (host_unknown && host_checking)) begin
      unknown_samples++;
    end
  endtask

  always @(negedge clk) sample("clk");
  always @(negedge cfg_clk) sample("cfg_clk");

  // host access, in cfg_clk
  task automatic cfg_access(input logic write, input logic [11:0] addr,
                            input logic [31:0] wdata, output logic [31:0] rdata);
    int waited;

    @(negedge cfg_clk);
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = wdata;
    cfg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < ACK_TIMEOUT);
    rdata = cfg_rdata;
    if (cfg_ack !== 1'b1) begin
      fault($sformatf("no cfg_ack within %0d cfg_clk cycles for address %h", ACK_TIMEOUT, addr));
    end
    cfg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b0 && waited < ACK_TIMEOUT);
    if (cfg_ack !== 1'b0) begin
      fault($sformatf("cfg_ack stays high after the request for address %h", addr));
    end
    cfg_write = 1'bx;
    cfg_addr = 'x;
    cfg_wdata = 'x;
  endtask

  // one vector, and the match results of each stage in its cycle
  int vector_cycle = -1;
  int commit_seen [STAGES];
  int output_seen = -1;

  initial begin
    for (int k = 0; k < STAGES; k++) commit_seen[k] = -1;
  end

  always @(negedge clk) begin
    if (vector_cycle >= 0) begin
      for (int k = 0; k < STAGES; k++) begin
        if (cycle == vector_cycle + 1 + 5 * k) begin
          mi_hit[k] = TABLES'(1);
          mi_instr[k] = '0;
          mi_data[k] = '0;
        end else begin
          mi_hit[k] = 'x;
          mi_instr[k] = 'x;
          mi_data[k] = 'x;
        end
      end
    end
  end

  always @(negedge clk) begin
    if (core_checking) begin
      for (int k = 0; k < STAGES; k++) begin
        if (mo_valid[k] === 1'b1) begin
          if (commit_seen[k] >= 0) begin
            fault($sformatf("second mo_s%0d_valid, first in cycle %0d", k, commit_seen[k]));
          end
          commit_seen[k] = cycle;
          if (mo_commit[k] !== ((k == VECTOR_STAGE) ? TABLES'(1) : TABLES'(0))) begin
            fault($sformatf("mo_s%0d_commit = %b", k, mo_commit[k]));
          end
        end
      end
      if (hv_out_valid === 1'b1) begin
        if (output_seen >= 0) begin
          fault($sformatf("second hv_out_valid, first in cycle %0d", output_seen));
        end
        output_seen = cycle;
      end
    end
  end

  // sequence
  logic [31:0] rdata;

  initial begin
    $timeformat(-12, 1, " ps", 1);
    #(RESET_LOW);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    released = 1'b1;
    $display("resets released at %0t, clk outputs checked from cycle %0d, cfg_clk outputs from cycle %0d",
             $realtime, CORE_SETTLE_CYCLES, HOST_SETTLE_CYCLES);

    wait (cycle == CORE_SETTLE_CYCLES);
    core_checking = 1'b1;
    wait (cycle == HOST_SETTLE_CYCLES);
    host_checking = 1'b1;
    wait (cycle == HOST_SETTLE_CYCLES + IDLE_CYCLES);
    $display("idle: cycles %0d to %0d", CORE_SETTLE_CYCLES, cycle);

    // configuration
    cfg_access(1'b1, GATEWAY_ADDR, GATEWAY_TRUE, rdata);
    cfg_access(1'b1, STAGE_ADDR, 32'd1, rdata);
    cfg_access(1'b0, GATEWAY_ADDR, 'x, rdata);
    if (rdata !== GATEWAY_TRUE) begin
      fault($sformatf("read of %h returned %h, written %h", GATEWAY_ADDR, rdata, GATEWAY_TRUE));
    end
    $display("configuration: two writes and a read, done in cycle %0d", cycle);

    // vector
    @(negedge clk);
    hv_in_valid = 1'b1;
    hv_in_data = {24{16'h5a3c}};
    vector_cycle = cycle;
    @(negedge clk);
    hv_in_valid = 1'b0;
    hv_in_data = 'x;
    wait (cycle == vector_cycle + 41 + DRAIN_CYCLES);
    $display("vector: presented in cycle %0d, run to cycle %0d", vector_cycle, cycle);

    for (int k = 0; k < STAGES; k++) begin
      if (commit_seen[k] != vector_cycle + 4 + 5 * k) begin
        fault($sformatf("mo_s%0d_valid in cycle %0d, expected %0d", k, commit_seen[k], vector_cycle + 4 + 5 * k));
      end
    end
    if (output_seen != vector_cycle + 41) begin
      fault($sformatf("hv_out_valid in cycle %0d, expected %0d", output_seen, vector_cycle + 41));
    end

    $display("unknown control output samples: %0d", unknown_samples);
    $display("control outputs known from cycle %0d after release", last_unknown_cycle + 1);
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d unknown control output samples, %0d faults", unknown_samples, errors);
    end
    $finish;
  end

  // a hung run fails
  initial begin
    #(RESET_LOW + 2000.0 * 2.0 * CLK_HALF);
    $display("XCHECK FAIL: time-out at %0t", $realtime);
    $finish;
  end

endmodule
