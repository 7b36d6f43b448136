module mau_cfg_bridge #(
  parameter int TABLES = mau_pkg::TABLES,
  parameter int STAGES = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              request,
  input  logic              request_write,
  input  logic [11:0]       request_addr,
  input  logic [31:0]       request_wdata,
  output logic              ack,
  output logic [31:0]       read_data,
  output logic              reset_indication,
  output logic [STAGES-1:0] tile_wr,
  output logic [STAGES-1:0] tile_rd,
  output logic              reg_wr,
  output logic              reg_rd,
  output logic [7:0]        bus_addr,
  output logic [31:0]       bus_wdata,
  output logic [13:0]       bus_inject,
  output logic              inject_clear,
  input  logic [13:0]       inject,
  input  logic [31:0]       chain_rdata
);

  localparam int WORDS = 2 * TABLES + 1;

  typedef enum logic [2:0] {
    IDLE,
    RESPOND,
    WAIT,
    CAPTURE,
    ACKNOWLEDGE
  } state_t;

  state_t            state;
  logic              request_seen;
  logic [5:0]        reset_count;
  logic              armed;
  logic              issue;
  logic              tile_access;
  logic              word_access;
  logic              register_access;
  logic              inject_armed;
  logic [STAGES-1:0] tile_select;
  logic              register_write;
  logic              register_read;

  mau_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // reset indication, stretched so that cfg_clk always sees it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_count <= 6'd32;
      reset_indication <= 1'b1;
    end else begin
      if (reset_count != 6'd0) begin
        reset_count <= reset_count - 6'd1;
      end
      reset_indication <= reset_count != 6'd0;
    end
  end

  // a request left high across a reset is taken only after it has been seen low
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!reset_indication && !request_seen) begin
      armed <= 1'b1;
    end
  end

  // decode
  assign tile_access = !request_addr[11] && (request_addr[7:5] == 3'd0);
  assign word_access = tile_access && !request_addr[4] && (request_addr[3:0] < 4'(WORDS));
  assign register_access = request_addr[11:8] == 4'h8;
  assign inject_armed = inject[6] || inject[13];
  assign tile_select = STAGES'(1) << request_addr[10:8];
  assign issue = (state == IDLE) && armed && request_seen;

  // configuration bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_wr <= '0;
      tile_rd <= '0;
      register_write <= 1'b0;
      register_read <= 1'b0;
      reg_wr <= 1'b0;
      reg_rd <= 1'b0;
      inject_clear <= 1'b0;
    end else begin
      tile_wr <= (issue && tile_access && request_write) ? tile_select : '0;
      tile_rd <= (issue && tile_access && !request_write) ? tile_select : '0;
      register_write <= issue && register_access && request_write;
      register_read <= issue && register_access && !request_write;
      reg_wr <= register_write;
      reg_rd <= register_read;
      inject_clear <= issue && word_access && request_write && inject_armed;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      bus_addr <= request_addr[7:0];
      bus_wdata <= request_wdata;
      bus_inject <= (word_access && request_write) ? inject : 14'd0;
    end
  end

  // handshake, read data taken three edges after the strobe, since each tile
  // registers the bus first; top register strobes are delayed to match
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      ack <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (issue) begin
            state <= RESPOND;
          end
        end
        RESPOND: begin
          state <= WAIT;
        end
        WAIT: begin
          state <= CAPTURE;
        end
        CAPTURE: begin
          ack <= 1'b1;
          state <= ACKNOWLEDGE;
        end
        ACKNOWLEDGE: begin
          if (!request_seen) begin
            ack <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // no reset, so that the value stays stable for the host while a core reset starts
  always_ff @(posedge clk) begin
    if (state == CAPTURE) begin
      read_data <= chain_rdata;
    end
  end

endmodule
