module mau_top
  import mau_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    hv_in_valid,
  input  logic [HEADER_WIDTH-1:0] hv_in_data,
  output logic                    hv_out_valid,
  output logic [HEADER_WIDTH-1:0] hv_out_data,
  input  logic [TABLES-1:0]       mi_s0_hit,
  input  logic [48*TABLES-1:0]    mi_s0_instr,
  input  logic [48*TABLES-1:0]    mi_s0_data,
  output logic                    mo_s0_valid,
  output logic [TABLES-1:0]       mo_s0_commit,
  input  logic [TABLES-1:0]       mi_s1_hit,
  input  logic [48*TABLES-1:0]    mi_s1_instr,
  input  logic [48*TABLES-1:0]    mi_s1_data,
  output logic                    mo_s1_valid,
  output logic [TABLES-1:0]       mo_s1_commit,
  input  logic [TABLES-1:0]       mi_s2_hit,
  input  logic [48*TABLES-1:0]    mi_s2_instr,
  input  logic [48*TABLES-1:0]    mi_s2_data,
  output logic                    mo_s2_valid,
  output logic [TABLES-1:0]       mo_s2_commit,
  input  logic [TABLES-1:0]       mi_s3_hit,
  input  logic [48*TABLES-1:0]    mi_s3_instr,
  input  logic [48*TABLES-1:0]    mi_s3_data,
  output logic                    mo_s3_valid,
  output logic [TABLES-1:0]       mo_s3_commit,
  input  logic [TABLES-1:0]       mi_s4_hit,
  input  logic [48*TABLES-1:0]    mi_s4_instr,
  input  logic [48*TABLES-1:0]    mi_s4_data,
  output logic                    mo_s4_valid,
  output logic [TABLES-1:0]       mo_s4_commit,
  input  logic [TABLES-1:0]       mi_s5_hit,
  input  logic [48*TABLES-1:0]    mi_s5_instr,
  input  logic [48*TABLES-1:0]    mi_s5_data,
  output logic                    mo_s5_valid,
  output logic [TABLES-1:0]       mo_s5_commit,
  input  logic [TABLES-1:0]       mi_s6_hit,
  input  logic [48*TABLES-1:0]    mi_s6_instr,
  input  logic [48*TABLES-1:0]    mi_s6_data,
  output logic                    mo_s6_valid,
  output logic [TABLES-1:0]       mo_s6_commit,
  input  logic [TABLES-1:0]       mi_s7_hit,
  input  logic [48*TABLES-1:0]    mi_s7_instr,
  input  logic [48*TABLES-1:0]    mi_s7_data,
  output logic                    mo_s7_valid,
  output logic [TABLES-1:0]       mo_s7_commit,
  input  logic                    cfg_clk,
  input  logic                    cfg_rst_n,
  input  logic                    cfg_req,
  input  logic                    cfg_write,
  input  logic [11:0]             cfg_addr,
  input  logic [31:0]             cfg_wdata,
  output logic                    cfg_ack,
  output logic [31:0]             cfg_rdata,
  output logic                    cfg_err,
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [71:0]             scan_in,
  output logic [71:0]             scan_out
);

  localparam int STAGES = 8;

  logic                    core_rst_n;
  logic                    host_rst_n;
  logic                    hop_valid [STAGES];
  logic [HEADER_WIDTH-1:0] hop_data [STAGES];
  logic                    stage_valid [STAGES];
  logic [HEADER_WIDTH-1:0] stage_data [STAGES];
  logic [31:0]             stage_rdata [STAGES];
  logic [31:0]             read_chain [STAGES];
  logic [STAGES-1:0]       stage_err_single;
  logic [STAGES-1:0]       stage_err_double;
  logic [STAGES-1:0]       tile_wr;
  logic [STAGES-1:0]       tile_rd;
  logic [7:0]              bus_addr;
  logic [31:0]             bus_wdata;
  logic [13:0]             bus_inject;
  logic                    reg_wr;
  logic                    reg_rd;
  logic [31:0]             reg_rdata;
  logic                    inject_clear;
  logic [13:0]             inject;
  logic                    error_raw;
  logic                    request;
  logic                    request_write;
  logic [11:0]             request_addr;
  logic [31:0]             request_wdata;
  logic                    core_ack;
  logic [31:0]             core_rdata;
  logic                    core_reset;

  // reset synchronizers
  mau_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .rst_n       (core_rst_n)
  );

  mau_reset_sync u_host_reset_sync (
    .clk         (cfg_clk),
    .async_rst_n (cfg_rst_n),
    .rst_n       (host_rst_n)
  );

  // core reset registers, one beside each consumer
  logic hop0_rst_n;
  logic hop1_rst_n;
  logic hop2_rst_n;
  logic hop3_rst_n;
  logic hop4_rst_n;
  logic hop5_rst_n;
  logic hop6_rst_n;
  logic hop7_rst_n;
  logic hop8_rst_n;
  logic stage0_rst_n;
  logic stage1_rst_n;
  logic stage2_rst_n;
  logic stage3_rst_n;
  logic stage4_rst_n;
  logic stage5_rst_n;
  logic stage6_rst_n;
  logic stage7_rst_n;
  logic control_rst_n;

  // kept apart, since each is placed beside its own consumer
  (* keep *) always_ff @(posedge clk) hop0_rst_n <= core_rst_n;
  (* keep *) always_ff @(posedge clk) hop1_rst_n <= core_rst_n;
  (* keep *) always_ff @(posedge clk) hop2_rst_n <= core_rst_n;
  (* keep *) always_ff @(posedge clk) hop3_rst_n <= core_rst_n;
  (* keep *) always_ff @(posedge clk) hop4_rst_n <= core_rst_n;
  (* keep *) always_ff @(posedge clk) hop5_rst_n <= core_rst_n;
  (* keep *) always_ff @(posedge clk) hop6_rst_n <= core_rst_n;
  (* keep *) always_ff @(posedge clk) hop7_rst_n <= core_rst_n;
  (* keep *) always_ff @(posedge clk) hop8_rst_n <= core_rst_n;
  (* keep *) always_ff @(posedge clk) stage0_rst_n <= core_rst_n;
  (* keep *) always_ff @(posedge clk) stage1_rst_n <= core_rst_n;
  (* keep *) always_ff @(posedge clk) stage2_rst_n <= core_rst_n;
  (* keep *) always_ff @(posedge clk) stage3_rst_n <= core_rst_n;
  (* keep *) always_ff @(posedge clk) stage4_rst_n <= core_rst_n;
  (* keep *) always_ff @(posedge clk) stage5_rst_n <= core_rst_n;
  (* keep *) always_ff @(posedge clk) stage6_rst_n <= core_rst_n;
  (* keep *) always_ff @(posedge clk) stage7_rst_n <= core_rst_n;
  (* keep *) always_ff @(posedge clk) control_rst_n <= core_rst_n;

  // header path and stages

  mau_retime u_hop0 (
    .clk       (clk),
    .rst_n     (hop0_rst_n),
    .scan_en   (scan_en),
    .in_valid  (hv_in_valid),
    .in_data   (hv_in_data),
    .out_valid (hop_valid[0]),
    .out_data  (hop_data[0])
  );

  mau_tile u_stage0 (
    .clk          (clk),
    .rst_n        (stage0_rst_n),
    .hv_in_valid  (hop_valid[0]),
    .hv_in_data   (hop_data[0]),
    .hv_out_valid (stage_valid[0]),
    .hv_out_data  (stage_data[0]),
    .mi_hit       (mi_s0_hit),
    .mi_instr     (mi_s0_instr),
    .mi_data      (mi_s0_data),
    .mo_valid     (mo_s0_valid),
    .mo_commit    (mo_s0_commit),
    .cfg_wr       (tile_wr[0]),
    .cfg_rd       (tile_rd[0]),
    .cfg_addr     (bus_addr[4:0]),
    .cfg_wdata    (bus_wdata),
    .cfg_inject   (bus_inject),
    .cfg_rdata    (stage_rdata[0]),
    .err_single   (stage_err_single[0]),
    .err_double   (stage_err_double[0]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[7:0]),
    .scan_out     (scan_out[7:0])
  );

  mau_retime u_hop1 (
    .clk       (clk),
    .rst_n     (hop1_rst_n),
    .scan_en   (scan_en),
    .in_valid  (stage_valid[0]),
    .in_data   (stage_data[0]),
    .out_valid (hop_valid[1]),
    .out_data  (hop_data[1])
  );

  mau_tile u_stage1 (
    .clk          (clk),
    .rst_n        (stage1_rst_n),
    .hv_in_valid  (hop_valid[1]),
    .hv_in_data   (hop_data[1]),
    .hv_out_valid (stage_valid[1]),
    .hv_out_data  (stage_data[1]),
    .mi_hit       (mi_s1_hit),
    .mi_instr     (mi_s1_instr),
    .mi_data      (mi_s1_data),
    .mo_valid     (mo_s1_valid),
    .mo_commit    (mo_s1_commit),
    .cfg_wr       (tile_wr[1]),
    .cfg_rd       (tile_rd[1]),
    .cfg_addr     (bus_addr[4:0]),
    .cfg_wdata    (bus_wdata),
    .cfg_inject   (bus_inject),
    .cfg_rdata    (stage_rdata[1]),
    .err_single   (stage_err_single[1]),
    .err_double   (stage_err_double[1]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[15:8]),
    .scan_out     (scan_out[15:8])
  );

  mau_retime u_hop2 (
    .clk       (clk),
    .rst_n     (hop2_rst_n),
    .scan_en   (scan_en),
    .in_valid  (stage_valid[1]),
    .in_data   (stage_data[1]),
    .out_valid (hop_valid[2]),
    .out_data  (hop_data[2])
  );

  mau_tile u_stage2 (
    .clk          (clk),
    .rst_n        (stage2_rst_n),
    .hv_in_valid  (hop_valid[2]),
    .hv_in_data   (hop_data[2]),
    .hv_out_valid (stage_valid[2]),
    .hv_out_data  (stage_data[2]),
    .mi_hit       (mi_s2_hit),
    .mi_instr     (mi_s2_instr),
    .mi_data      (mi_s2_data),
    .mo_valid     (mo_s2_valid),
    .mo_commit    (mo_s2_commit),
    .cfg_wr       (tile_wr[2]),
    .cfg_rd       (tile_rd[2]),
    .cfg_addr     (bus_addr[4:0]),
    .cfg_wdata    (bus_wdata),
    .cfg_inject   (bus_inject),
    .cfg_rdata    (stage_rdata[2]),
    .err_single   (stage_err_single[2]),
    .err_double   (stage_err_double[2]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[23:16]),
    .scan_out     (scan_out[23:16])
  );

  mau_retime u_hop3 (
    .clk       (clk),
    .rst_n     (hop3_rst_n),
    .scan_en   (scan_en),
    .in_valid  (stage_valid[2]),
    .in_data   (stage_data[2]),
    .out_valid (hop_valid[3]),
    .out_data  (hop_data[3])
  );

  mau_tile u_stage3 (
    .clk          (clk),
    .rst_n        (stage3_rst_n),
    .hv_in_valid  (hop_valid[3]),
    .hv_in_data   (hop_data[3]),
    .hv_out_valid (stage_valid[3]),
    .hv_out_data  (stage_data[3]),
    .mi_hit       (mi_s3_hit),
    .mi_instr     (mi_s3_instr),
    .mi_data      (mi_s3_data),
    .mo_valid     (mo_s3_valid),
    .mo_commit    (mo_s3_commit),
    .cfg_wr       (tile_wr[3]),
    .cfg_rd       (tile_rd[3]),
    .cfg_addr     (bus_addr[4:0]),
    .cfg_wdata    (bus_wdata),
    .cfg_inject   (bus_inject),
    .cfg_rdata    (stage_rdata[3]),
    .err_single   (stage_err_single[3]),
    .err_double   (stage_err_double[3]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[31:24]),
    .scan_out     (scan_out[31:24])
  );

  mau_retime u_hop4 (
    .clk       (clk),
    .rst_n     (hop4_rst_n),
    .scan_en   (scan_en),
    .in_valid  (stage_valid[3]),
    .in_data   (stage_data[3]),
    .out_valid (hop_valid[4]),
    .out_data  (hop_data[4])
  );

  mau_tile u_stage4 (
    .clk          (clk),
    .rst_n        (stage4_rst_n),
    .hv_in_valid  (hop_valid[4]),
    .hv_in_data   (hop_data[4]),
    .hv_out_valid (stage_valid[4]),
    .hv_out_data  (stage_data[4]),
    .mi_hit       (mi_s4_hit),
    .mi_instr     (mi_s4_instr),
    .mi_data      (mi_s4_data),
    .mo_valid     (mo_s4_valid),
    .mo_commit    (mo_s4_commit),
    .cfg_wr       (tile_wr[4]),
    .cfg_rd       (tile_rd[4]),
    .cfg_addr     (bus_addr[4:0]),
    .cfg_wdata    (bus_wdata),
    .cfg_inject   (bus_inject),
    .cfg_rdata    (stage_rdata[4]),
    .err_single   (stage_err_single[4]),
    .err_double   (stage_err_double[4]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[39:32]),
    .scan_out     (scan_out[39:32])
  );

  mau_retime u_hop5 (
    .clk       (clk),
    .rst_n     (hop5_rst_n),
    .scan_en   (scan_en),
    .in_valid  (stage_valid[4]),
    .in_data   (stage_data[4]),
    .out_valid (hop_valid[5]),
    .out_data  (hop_data[5])
  );

  mau_tile u_stage5 (
    .clk          (clk),
    .rst_n        (stage5_rst_n),
    .hv_in_valid  (hop_valid[5]),
    .hv_in_data   (hop_data[5]),
    .hv_out_valid (stage_valid[5]),
    .hv_out_data  (stage_data[5]),
    .mi_hit       (mi_s5_hit),
    .mi_instr     (mi_s5_instr),
    .mi_data      (mi_s5_data),
    .mo_valid     (mo_s5_valid),
    .mo_commit    (mo_s5_commit),
    .cfg_wr       (tile_wr[5]),
    .cfg_rd       (tile_rd[5]),
    .cfg_addr     (bus_addr[4:0]),
    .cfg_wdata    (bus_wdata),
    .cfg_inject   (bus_inject),
    .cfg_rdata    (stage_rdata[5]),
    .err_single   (stage_err_single[5]),
    .err_double   (stage_err_double[5]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[47:40]),
    .scan_out     (scan_out[47:40])
  );

  mau_retime u_hop6 (
    .clk       (clk),
    .rst_n     (hop6_rst_n),
    .scan_en   (scan_en),
    .in_valid  (stage_valid[5]),
    .in_data   (stage_data[5]),
    .out_valid (hop_valid[6]),
    .out_data  (hop_data[6])
  );

  mau_tile u_stage6 (
    .clk          (clk),
    .rst_n        (stage6_rst_n),
    .hv_in_valid  (hop_valid[6]),
    .hv_in_data   (hop_data[6]),
    .hv_out_valid (stage_valid[6]),
    .hv_out_data  (stage_data[6]),
    .mi_hit       (mi_s6_hit),
    .mi_instr     (mi_s6_instr),
    .mi_data      (mi_s6_data),
    .mo_valid     (mo_s6_valid),
    .mo_commit    (mo_s6_commit),
    .cfg_wr       (tile_wr[6]),
    .cfg_rd       (tile_rd[6]),
    .cfg_addr     (bus_addr[4:0]),
    .cfg_wdata    (bus_wdata),
    .cfg_inject   (bus_inject),
    .cfg_rdata    (stage_rdata[6]),
    .err_single   (stage_err_single[6]),
    .err_double   (stage_err_double[6]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[55:48]),
    .scan_out     (scan_out[55:48])
  );

  mau_retime u_hop7 (
    .clk       (clk),
    .rst_n     (hop7_rst_n),
    .scan_en   (scan_en),
    .in_valid  (stage_valid[6]),
    .in_data   (stage_data[6]),
    .out_valid (hop_valid[7]),
    .out_data  (hop_data[7])
  );

  mau_tile u_stage7 (
    .clk          (clk),
    .rst_n        (stage7_rst_n),
    .hv_in_valid  (hop_valid[7]),
    .hv_in_data   (hop_data[7]),
    .hv_out_valid (stage_valid[7]),
    .hv_out_data  (stage_data[7]),
    .mi_hit       (mi_s7_hit),
    .mi_instr     (mi_s7_instr),
    .mi_data      (mi_s7_data),
    .mo_valid     (mo_s7_valid),
    .mo_commit    (mo_s7_commit),
    .cfg_wr       (tile_wr[7]),
    .cfg_rd       (tile_rd[7]),
    .cfg_addr     (bus_addr[4:0]),
    .cfg_wdata    (bus_wdata),
    .cfg_inject   (bus_inject),
    .cfg_rdata    (stage_rdata[7]),
    .err_single   (stage_err_single[7]),
    .err_double   (stage_err_double[7]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[63:56]),
    .scan_out     (scan_out[63:56])
  );

  mau_retime u_hop8 (
    .clk       (clk),
    .rst_n     (hop8_rst_n),
    .scan_en   (scan_en),
    .in_valid  (stage_valid[7]),
    .in_data   (stage_data[7]),
    .out_valid (hv_out_valid),
    .out_data  (hv_out_data)
  );

  // the flow inserts the top's own chains
  assign scan_out[71:64] = 8'd0;

  // read data chain, east to west
  assign read_chain[7] = stage_rdata[7];
  assign read_chain[6] = read_chain[7] | stage_rdata[6];
  assign read_chain[5] = read_chain[6] | stage_rdata[5];
  assign read_chain[4] = read_chain[5] | stage_rdata[4];
  assign read_chain[3] = read_chain[4] | stage_rdata[3];
  assign read_chain[2] = read_chain[3] | stage_rdata[2];
  assign read_chain[1] = read_chain[2] | stage_rdata[1];
  assign read_chain[0] = read_chain[1] | stage_rdata[0];

  // configuration port, host side
  mau_cfg_port u_cfg_port (
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (host_rst_n),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .cfg_err       (cfg_err),
    .request       (request),
    .request_write (request_write),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .core_ack      (core_ack),
    .core_rdata    (core_rdata),
    .core_reset    (core_reset),
    .core_error    (error_raw)
  );

  // configuration bridge, core side
  mau_cfg_bridge u_cfg_bridge (
    .clk              (clk),
    .rst_n            (control_rst_n),
    .request          (request),
    .request_write    (request_write),
    .request_addr     (request_addr),
    .request_wdata    (request_wdata),
    .ack              (core_ack),
    .read_data        (core_rdata),
    .reset_indication (core_reset),
    .tile_wr          (tile_wr),
    .tile_rd          (tile_rd),
    .reg_wr           (reg_wr),
    .reg_rd           (reg_rd),
    .bus_addr         (bus_addr),
    .bus_wdata        (bus_wdata),
    .bus_inject       (bus_inject),
    .inject_clear     (inject_clear),
    .inject           (inject),
    .chain_rdata      (read_chain[0] | reg_rdata)
  );

  // error collection and top registers
  mau_err_collect u_err_collect (
    .clk          (clk),
    .rst_n        (control_rst_n),
    .reg_wr       (reg_wr),
    .reg_rd       (reg_rd),
    .reg_index    (bus_addr),
    .reg_wdata    (bus_wdata[13:0]),
    .reg_rdata    (reg_rdata),
    .inject_clear (inject_clear),
    .inject       (inject),
    .err_single   (stage_err_single),
    .err_double   (stage_err_double),
    .error_raw    (error_raw)
  );

endmodule
