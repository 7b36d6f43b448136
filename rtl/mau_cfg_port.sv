module mau_cfg_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        cfg_err,
  output logic        request,
  output logic        request_write,
  output logic [11:0] request_addr,
  output logic [31:0] request_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata,
  input  logic        core_reset,
  input  logic        core_error
);

  localparam logic [11:0] STATUS_ADDR = 12'h801;

  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    RETRY,
    RESPOND,
    DONE
  } state_t;

  state_t state;
  logic   ack_seen;
  logic   reset_seen;
  logic   status_core_reset;
  logic   accept;
  logic   status_access;
  logic   status_clear;

  // crossings from clk
  mau_sync u_ack_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (core_ack),
    .q     (ack_seen)
  );

  mau_sync u_core_reset_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (core_reset),
    .q     (reset_seen)
  );

  mau_sync u_error_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (core_error),
    .q     (cfg_err)
  );

  // accept
  assign accept = (state == IDLE) && cfg_req && !ack_seen && !reset_seen;
  assign status_access = cfg_addr == STATUS_ADDR;
  assign status_clear = accept && status_access && cfg_write && cfg_wdata[0];

  always_ff @(posedge cfg_clk) begin
    if (accept) begin
      request_write <= cfg_write;
      request_addr <= cfg_addr;
      request_wdata <= cfg_wdata;
    end
  end

  // handshake
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (accept && status_access) begin
            cfg_rdata <= cfg_write ? 32'd0 : {31'd0, status_core_reset};
            state <= RESPOND;
          end else if (accept) begin
            request <= 1'b1;
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (ack_seen) begin
            request <= 1'b0;
            cfg_rdata <= core_rdata;
            state <= RESPOND;
          end else if (reset_seen) begin
            request <= 1'b0;
            state <= RETRY;
          end
        end
        // reissue the held access once the core is out of reset and idle
        RETRY: begin
          if (!reset_seen && !ack_seen) begin
            request <= 1'b1;
            state <= REQUEST;
          end
        end
        RESPOND: begin
          cfg_ack <= 1'b1;
          state <= DONE;
        end
        DONE: begin
          if (!cfg_req) begin
            cfg_ack <= 1'b0;
            cfg_rdata <= '0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // status register, a core reset seen wins over a clear
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      status_core_reset <= 1'b0;
    end else begin
      status_core_reset <= reset_seen || (status_core_reset && !status_clear);
    end
  end

endmodule
