// Gladewater-SEA profile store

module sea_profile (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        stall_middle,
  input  logic        active_bank,

  // Weight reads of the active bank
  input  logic        read_request,
  input  logic [7:0]  read_address,
  input  logic        capture_valid,
  input  logic        capture_bank,
  output logic [19:0] capture_0,
  output logic [19:0] capture_1,

  // Next bank, sum check
  input  logic        check_request,
  input  logic [7:0]  check_address,
  output logic        check_grant,

  // Next bank, register port
  input  logic        register_request,
  input  logic        register_write,
  input  logic [7:0]  register_address,
  input  logic [19:0] register_wdata,
  output logic        register_grant,

  // Next bank read data
  output logic        next_valid,
  output logic [19:0] next_data
);

  logic        active_read;
  logic        next_hold;
  logic        next_access;
  logic        next_write;
  logic [7:0]  next_address;
  logic [31:0] next_wdata;
  logic [31:0] dout_0;
  logic [31:0] dout_1;
  logic        next_read_0_q;
  logic        next_read_1_q;
  logic        next_select_q;
  logic        next_valid_q;
  logic [19:0] next_capture_0_q;
  logic [19:0] next_capture_1_q;
  logic [19:0] active_capture_0_q;
  logic [19:0] active_capture_1_q;
  logic        clock_active_0;
  logic        clock_active_1;
  logic        clock_next_0;
  logic        clock_next_1;

  assign active_read = read_request & ~stall_middle;

  // Hold next-bank accesses while a read of the macro's former active role waits at its pins
  assign next_hold = capture_valid & (capture_bank != active_bank);

  // Grant the next bank, sum check first
  assign check_grant = check_request & ~next_hold;
  assign register_grant = register_request & ~next_hold & ~check_request;
  assign next_access = check_grant | register_grant;
  assign next_write = register_grant & register_write;
  assign next_address = check_grant ? check_address : register_address;
  assign next_wdata = {6'd0, register_wdata[19:10], 6'd0, register_wdata[9:0]};

  // Macro 0
  sea_sram_256x32 prof_0 (
    .clk     (clk),
    .enable  (active_bank ? next_access : active_read),
    .write   (active_bank & next_write),
    .read    (active_bank ? (next_access & ~next_write) : active_read),
    .address (active_bank ? next_address : read_address),
    .wdata   (next_wdata),
    .rdata   (dout_0)
  );

  // Macro 1
  sea_sram_256x32 prof_1 (
    .clk     (clk),
    .enable  (active_bank ? active_read : next_access),
    .write   (~active_bank & next_write),
    .read    (active_bank ? active_read : (next_access & ~next_write)),
    .address (active_bank ? read_address : next_address),
    .wdata   (next_wdata),
    .rdata   (dout_1)
  );

  // Capture the active weights, gated by the stall
  sea_clock_gate u_gate_active_0 (
    .clk       (clk),
    .enable    (~stall_middle & capture_valid & ~capture_bank),
    .scan_en   (scan_en),
    .gated_clk (clock_active_0)
  );

  sea_clock_gate u_gate_active_1 (
    .clk       (clk),
    .enable    (~stall_middle & capture_valid & capture_bank),
    .scan_en   (scan_en),
    .gated_clk (clock_active_1)
  );

  always_ff @(posedge clock_active_0) begin
    active_capture_0_q <= {dout_0[25:16], dout_0[9:0]};
  end

  always_ff @(posedge clock_active_1) begin
    active_capture_1_q <= {dout_1[25:16], dout_1[9:0]};
  end

  assign capture_0 = active_capture_0_q;
  assign capture_1 = active_capture_1_q;

  // Track next-bank reads to their capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_read_0_q <= 1'b0;
      next_read_1_q <= 1'b0;
      next_valid_q <= 1'b0;
    end else begin
      next_read_0_q <= next_access & ~next_write & active_bank;
      next_read_1_q <= next_access & ~next_write & ~active_bank;
      next_valid_q <= next_read_0_q | next_read_1_q;
    end
  end

  // Capture next-bank words at the pins, behind clock gates that the stall does not reach
  sea_clock_gate u_gate_next_0 (
    .clk       (clk),
    .enable    (next_read_0_q),
    .scan_en   (scan_en),
    .gated_clk (clock_next_0)
  );

  sea_clock_gate u_gate_next_1 (
    .clk       (clk),
    .enable    (next_read_1_q),
    .scan_en   (scan_en),
    .gated_clk (clock_next_1)
  );

  always_ff @(posedge clock_next_0) begin
    next_capture_0_q <= {dout_0[25:16], dout_0[9:0]};
  end

  always_ff @(posedge clock_next_1) begin
    next_capture_1_q <= {dout_1[25:16], dout_1[9:0]};
  end

  always_ff @(posedge clk) begin
    if (next_read_0_q | next_read_1_q) begin
      next_select_q <= next_read_1_q;
    end
  end

  assign next_valid = next_valid_q;
  assign next_data = next_select_q ? next_capture_1_q : next_capture_0_q;

endmodule
