// Gladewater-SEA register port bridge

module sea_reg_bridge (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // Register port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Core side
  output logic        core_request,
  output logic        held_write,
  output logic [11:0] held_address,
  output logic [31:0] held_wdata,
  input  logic        core_acknowledge,
  input  logic [31:0] core_read_data
);

  localparam logic [1:0] BRIDGE_IDLE = 2'd0;
  localparam logic [1:0] BRIDGE_WAIT = 2'd1;
  localparam logic [1:0] BRIDGE_DONE = 2'd2;

  logic        port_request_q;
  logic        request_dropped_q;
  logic [1:0]  bridge_state_q;
  logic        bridge_request_q;
  logic        reg_ack_q;
  logic [31:0] reg_rdata_q;
  logic        held_write_q;
  logic [11:0] held_address_q;
  logic [31:0] held_wdata_q;
  logic        acknowledge_seen;
  logic        start;
  logic        load_read_data;
  logic        clock_held;
  logic        clock_read_data;

  // Synchronize the core's acknowledge
  sea_sync u_acknowledge_sync (
    .clk      (cfg_clk),
    .rst_n    (cfg_rst_n),
    .data_in  (core_acknowledge),
    .data_out (acknowledge_seen)
  );

  // Start only once the core's acknowledge of the last access is seen low
  // After a configuration reset, a held reg_req can belong to an access that was already acknowledged,
  // and its master may then drop it and change the fields at any edge. reg_req itself is read at the
  // start and at the acknowledge for this reason, and a repeat whose request drops ends unacknowledged.
  assign start = (bridge_state_q == BRIDGE_IDLE) & port_request_q & reg_req & ~acknowledge_seen;

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      port_request_q <= 1'b0;
      request_dropped_q <= 1'b0;
      bridge_state_q <= BRIDGE_IDLE;
      bridge_request_q <= 1'b0;
      reg_ack_q <= 1'b0;
    end else begin
      port_request_q <= reg_req;
      case (bridge_state_q)
        BRIDGE_IDLE: begin
          if (start) begin
            bridge_state_q <= BRIDGE_WAIT;
            bridge_request_q <= 1'b1;
            request_dropped_q <= 1'b0;
          end
        end
        BRIDGE_WAIT: begin
          if (acknowledge_seen) begin
            bridge_request_q <= 1'b0;
            if (reg_req & ~request_dropped_q) begin
              bridge_state_q <= BRIDGE_DONE;
              reg_ack_q <= 1'b1;
            end else begin
              bridge_state_q <= BRIDGE_IDLE;
            end
          end else if (!reg_req) begin
            request_dropped_q <= 1'b1;
          end
        end
        default: begin
          if (!port_request_q) begin
            bridge_state_q <= BRIDGE_IDLE;
            reg_ack_q <= 1'b0;
          end
        end
      endcase
    end
  end

  // Take the core's read data with the acknowledge
  assign load_read_data = (bridge_state_q == BRIDGE_WAIT) & acknowledge_seen & ~held_write_q;

  sea_clock_gate u_gate_read_data (
    .clk       (cfg_clk),
    .enable    (load_read_data),
    .scan_en   (scan_en),
    .gated_clk (clock_read_data)
  );

  always_ff @(posedge clock_read_data or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      reg_rdata_q <= 32'd0;
    end else begin
      reg_rdata_q <= core_read_data;
    end
  end

  // Held words: no reset, loaded only when an access starts
  sea_clock_gate u_gate_held (
    .clk       (cfg_clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (clock_held)
  );

  always_ff @(posedge clock_held) begin
    held_write_q <= reg_we;
    held_address_q <= reg_addr;
    held_wdata_q <= reg_wdata;
  end

  // Synchronize the request into the core domain
  sea_sync u_request_sync (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .data_in  (bridge_request_q),
    .data_out (core_request)
  );

  assign reg_ack = reg_ack_q;
  assign reg_rdata = reg_rdata_q;
  assign held_write = held_write_q;
  assign held_address = held_address_q;
  assign held_wdata = held_wdata_q;

endmodule
